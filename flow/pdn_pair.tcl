source flow/load.tcl
load_stage 3_scan.odb

# Supply nets
# The SRAM's array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on Metal1 and straps on TopMetal1, which also carry the partition's
# supply pins for the top.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $grid_layer -width $grid_width -spacing 4.0 -pitch $grid_pitch -offset 10.0
add_pdn_connect -grid core -layers [list Metal1 $grid_layer]

# SRAM grid
# The SRAM's supply pins run upright on Metal4, so Metal5 stripes cross them
# and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo $sram_halo -grid_over_boundary
add_pdn_stripe -grid sram -layer $sram_strap_layer -width 2.0 -spacing 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid sram -layers [list $sram_strap_layer $grid_layer]

pdngen

save_stage 4_pdn.odb
