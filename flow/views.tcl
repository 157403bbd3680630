set corner $::env(CORNER)
set ::env(VIEWS_WITHOUT_DRIVER) 1
source flow/load.tcl
source flow/spef.tcl

set views_dir [file join $build_dir views]
file mkdir $views_dir

# Abstract
if {$corner eq "none"} {
    read_views
    read_db [file join $build_dir 6_final.odb]
    write_abstract_lef -bloat_occupied_layers [file join $views_dir $design.lef]
    exit
}

# Timing model of one corner
# The routed partition's tree is counted into every arc, so the model takes
# the final stage's extracted parasitics and propagated clocks.
read_views $corner
read_db [file join $build_dir 6_final.odb]
set ::clock_tree_built 1
read_constraints
# A timing model keeps each path's delay but not its exception. With
# test_mode free, the reset pins reach every register of their domain
# through the synchronizers' scan bypass, which the flow bounds by the 40 ns
# shift period, and the model would give those paths to the level above as
# function constraints. make writes the partition's views with
# VIEWS_TEST_MODE=0, the functional views that the top is timed with (the
# specification's Test section says what shift mode leaves to the partition).
if {[info exists ::env(VIEWS_TEST_MODE)]} {
    set_case_analysis $::env(VIEWS_TEST_MODE) [get_ports test_mode]
}
set_parasitics
read_spef [corner_spef [file join $build_dir 6_final.spef] $corner]
report_clock_latency -digits 3

# write_timing_model counts the source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -cell_name $design [file join $views_dir ${design}_$corner.lib]
