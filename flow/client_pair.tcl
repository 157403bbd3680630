set design client_pair
set block_views {}

# Floorplan
set core_utilization 0.52
set core_margin 4.8
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_halo 20.0
set min_signal_layer Metal2
set max_signal_layer Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# Pins by edge and client
set north_pins {core_clk core_rst_n wr_* freq_* fill_* stat_* cfg_* scan_* test_mode}
set south_pins {tx_clk tx_rst_n client_*}
set client_buses {
    wr_valid 1 wr_data 32 freq_word 32 freq_load 1 fill_level 5 stat_event 5
    stat_locked 1 cfg_enable 1 client_data 20 client_valid 1 client_pi 16
}

# Power grid
set grid_layer TopMetal1
set grid_width 2.2
set grid_pitch 50.4
set sram_strap_layer Metal5
set grid_layers [list Metal1 $sram_strap_layer $grid_layer]

# Scan
set scan_chains {core_clk 2 tx_clk 3}
set scan_chain_length 1000

# Placement
set place_density 0.62
