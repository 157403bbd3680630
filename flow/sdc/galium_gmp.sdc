source /opt/signoff/sdc.tcl

set core_period [get_property [get_clocks core_clk] period]
set tx_period [get_property [get_clocks tx_clk] period]
set apb_period [get_property [get_clocks apb_clk] period]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ODU input, core_clk
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 3.5 [get_ports odu_*]
set_input_delay {*}$core_outside -min 0.4 [get_ports odu_*]

# Client outputs, tx_clk
set tx_outside [at_mean_arrival tx_clk]
set_output_delay {*}$tx_outside -max 7.2 [get_ports client_*]
set_output_delay {*}$tx_outside -min 0.0 [get_ports client_*]

# APB, apb_clk
set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Test
# Partition i has chains 5i and 5i+1 on core_clk and 5i+2 to 5i+4 on tx_clk.
# The top's own chains are 20 to 28 on core_clk and 29 on apb_clk. Half of
# the chain's period, 20 ns in shift, is left outside.
set core_chains {20 21 22 23 24 25 26 27 28}
set tx_chains {}
foreach partition {0 1 2 3} {
    lappend core_chains [expr {5 * $partition}] [expr {5 * $partition + 1}]
    lappend tx_chains [expr {5 * $partition + 2}] [expr {5 * $partition + 3}] [expr {5 * $partition + 4}]
}
foreach {clock chains} [list core_clk $core_chains tx_clk $tx_chains apb_clk {29}] {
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
# The three resets are asynchronous: their release is bounded by one period
# of their own clock and has no hold check. core_rst_n and apb_rst_n also
# clear the first stage of the APB link's synchronizer in the other domain,
# which the same bound covers. In shift mode test_mode takes them past the
# synchronizers to every register of their domain.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $tx_period -ignore_clock_latency -from [get_ports tx_rst_n]
set_false_path -hold -from [get_ports tx_rst_n]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# Crossings, handshake levels
# The APB request and response handshakes pass their levels through two-flop
# synchronizers. A path into a first stage is bounded by the source period.
set sync_first_stages [get_pins *_sync.stage1*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $sync_first_stages
set_false_path -hold -from [get_clocks core_clk] -to $sync_first_stages
set_max_delay $apb_period -ignore_clock_latency -from [get_clocks apb_clk] -to $sync_first_stages
set_false_path -hold -from [get_clocks apb_clk] -to $sync_first_stages

# Crossings, held data
# APB requests and register values wait in held registers that are loaded one
# source cycle before the request rises and stay still until the acknowledge
# returns. They are bounded by one destination period. Each bound names the
# far clock alone, so a held register's own recirculation keeps its checks.
set apb_held [get_cells u_apb_regs.u_request_xfer.held*]
set core_held [get_cells u_apb_regs.u_response_xfer.held*]
set_max_delay $core_period -ignore_clock_latency -from $apb_held -to [get_clocks core_clk]
set_false_path -hold -from $apb_held -to [get_clocks core_clk]
set_max_delay $apb_period -ignore_clock_latency -from $core_held -to [get_clocks apb_clk]
set_false_path -hold -from $core_held -to [get_clocks apb_clk]
