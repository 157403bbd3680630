source /opt/signoff/sdc.tcl

set core_period [get_property [get_clocks core_clk] period]
set tx_period [get_property [get_clocks tx_clk] period]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# The partition's timing views are written without the driver, because
# write_timing_model would count it into every arc.
if {![info exists ::env(VIEWS_WITHOUT_DRIVER)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# North edge, core_clk
# The top launches words, frequency words and enables from registers in its
# band right above the partition and captures fill and status there. It keeps
# 3.5 ns of the 8.695 ns period for clock to output and the run across the
# band, as at its own ODU input, which leaves 8.695 - 3.5 - 0.3 = 4.9 ns from
# pin to register here. Outputs get the same split, and the minimum is the
# top's ODU hold budget of 0.4 ns.
set core_outside [at_mean_arrival core_clk]
set north_inputs [get_ports {wr_* freq_* cfg_*}]
set north_outputs [get_ports {fill_* stat_*}]
set_input_delay {*}$core_outside -max 3.5 $north_inputs
set_input_delay {*}$core_outside -min 0.4 $north_inputs
set_output_delay {*}$core_outside -max 3.5 $north_outputs
set_output_delay {*}$core_outside -min 0.0 $north_outputs

# South edge, tx_clk
# The top's client outputs have 7.2 ns outside the block. Its client pins are
# 20 um from ours across the south margin, so the top keeps 0.8 ns for its
# output buffer and that run: 7.2 + 0.8 = 8.0 ns.
set tx_outside [at_mean_arrival tx_clk]
set_output_delay {*}$tx_outside -max 8.0 [get_ports client_*]
set_output_delay {*}$tx_outside -min 0.0 [get_ports client_*]

# Test
# Chains 0 and 1 run on core_clk and chains 2 to 4 on tx_clk. Half of the
# chain's period, 20 ns in shift, is left to the top's scan wiring.
foreach {clock chains} {core_clk {0 1} tx_clk {2 3 4}} {
    set outside [at_mean_arrival $clock]
    set half_period [expr {[get_property [get_clocks $clock] period] / 2}]
    set inputs [get_ports [lmap chain $chains {string cat "scan_in\[" $chain "\]"}]]
    set outputs [get_ports [lmap chain $chains {string cat "scan_out\[" $chain "\]"}]]
    set_input_delay {*}$outside -max $half_period $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
    set_output_delay {*}$outside -max $half_period $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
}

# Resets
# core_rst_n and tx_rst_n are asynchronous: their release is bounded by one
# period of their own clock and has no hold check. Each also clears the first
# stage of the other domain's synchronizer, which the same bound covers. In
# shift mode test_mode takes them past the synchronizers to every register of
# their domain.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $tx_period -ignore_clock_latency -from [get_ports tx_rst_n]
set_false_path -hold -from [get_ports tx_rst_n]

# Crossings, Gray counts and levels
# Buffer counts, slot pointers, the accumulator count and the handshake
# levels reach the other domain through two-flop synchronizers. A path into a
# first stage is bounded by the source period, so a Gray code changes at most
# one bit within any capture window.
set sync_first_stages [get_pins *_sync.stage1*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $sync_first_stages
set_false_path -hold -from [get_clocks core_clk] -to $sync_first_stages
set_max_delay $tx_period -ignore_clock_latency -from [get_clocks tx_clk] -to $sync_first_stages
set_false_path -hold -from [get_clocks tx_clk] -to $sync_first_stages

# Crossings, held data
# The frequency word and the tx counter values wait in held registers that
# are loaded one source cycle before the request rises and stay still until
# the acknowledge returns. An event slot entry is written before the write
# pointer that qualifies it moves. Both are bounded by one destination period,
# so the data settles before the request or pointer is seen. Each bound names
# the far clock alone, so a held register's own recirculation keeps its checks.
set core_held [get_cells {*.u_freq_xfer.held* *.u_event_slots.entry*}]
set tx_held [get_cells u_counter_xfer.held*]
set_max_delay $tx_period -ignore_clock_latency -from $core_held -to [get_clocks tx_clk]
set_false_path -hold -from $core_held -to [get_clocks tx_clk]
set_max_delay $core_period -ignore_clock_latency -from $tx_held -to [get_clocks core_clk]
set_false_path -hold -from $tx_held -to [get_clocks core_clk]
