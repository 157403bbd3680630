# Flat design of one mode and corner, for flat timing and the clock schedule

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set mode $::env(MODE)
set corner $::env(CORNER)
set partitions {u_pair0 u_pair1 u_pair2 u_pair3}

set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corner_names {slow slow_1p08V_125C fast fast_1p32V_m55C}
set kit_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set inputs [list \
    [file join $kit_dir sg13g2_stdcell lib sg13g2_stdcell_[dict get $corner_names $corner].lib] \
    [file join $kit_dir sg13g2_sram lib RM_IHPSG13_2P_512x32_c2_bm_bist_[dict get $sram_corner_names $corner].lib] \
    [file join $build client_pair 6_final.v] [file join $build galium_gmp 6_final.v] \
    [file join $build client_pair 6_final_$corner.spef] [file join $build galium_gmp 6_final_$corner.spef]]
foreach file $inputs {
    if {![file readable $file]} {
        puts "FAIL missing input $file"
        exit 1
    }
}
lassign $inputs cell_liberty sram_liberty pair_netlist top_netlist pair_spef top_spef

# Design
read_liberty $cell_liberty
read_liberty $sram_liberty
read_verilog $pair_netlist
read_verilog $top_netlist
link_design galium_gmp
read_spef $top_spef
foreach name $partitions {
    read_spef -path $name $pair_spef
}

# Constraints
# The top's SDC covers its ports and its own crossings. Each partition's
# crossings get the bounds of its own SDC, under the instance's name.
set ::clock_tree_built 1
read_sdc flow/sdc/galium_gmp.$mode.sdc
set core_period [get_property [get_clocks core_clk] period]
set tx_period [get_property [get_clocks tx_clk] period]
foreach name $partitions {
    set first_stages [get_pins $name/*_sync.stage1*/D]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
    set_false_path -hold -from [get_clocks core_clk] -to $first_stages
    set_max_delay $tx_period -ignore_clock_latency -from [get_clocks tx_clk] -to $first_stages
    set_false_path -hold -from [get_clocks tx_clk] -to $first_stages

    set core_held [get_cells [list $name/*.u_freq_xfer.held* $name/*.u_event_slots.entry*]]
    set tx_held [get_cells $name/u_counter_xfer.held*]
    set_max_delay $tx_period -ignore_clock_latency -from $core_held -to [get_clocks tx_clk]
    set_false_path -hold -from $core_held -to [get_clocks tx_clk]
    set_max_delay $core_period -ignore_clock_latency -from $tx_held -to [get_clocks core_clk]
    set_false_path -hold -from $tx_held -to [get_clocks core_clk]
}
set_propagated_clock [all_clocks]
