# Clocks
create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# tx_clk is closed 250 ppm fast because the SerDes group must run it at
# least 200 ppm above 62.5 MHz.
create_clock -name tx_clk -period 15.996 [get_ports tx_clk]
set_clock_uncertainty -setup 0.4 [get_clocks tx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks tx_clk]

create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.5 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

# Functional mode: scan and the reset bypass are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Common constraints
source flow/sdc/galium_gmp.sdc
