set corner $::env(CORNER)
set ::env(VIEWS_WITHOUT_DRIVER) 1
source flow/load.tcl

set views_dir [file join $build_dir views]
file mkdir $views_dir

# Abstract
if {$corner eq "none"} {
    read_views
    read_db [file join $build_dir 5_place.odb]
    write_abstract_lef -bloat_occupied_layers [file join $views_dir $design.lef]
    exit
}

# Timing model of one corner
read_views $corner
read_db [file join $build_dir 5_place.odb]
read_constraints
set_parasitics
estimate_parasitics -placement

# write_timing_model counts the source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -cell_name $design [file join $views_dir ${design}_$corner.lib]
