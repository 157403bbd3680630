# Constraints of one level and mode with the layout's port budgets resolved, for the hand-off

source flow/load.tcl
source flow/spef.tcl
set mode $::env(MODE)
set output $::env(SDC)

# Final netlist and parasitics, slow and fast together
# With both corners loaded, each port budget's reference register is the one
# nearest the mean arrival at both corners, so one file serves both.
define_corners slow fast
set block_lefs [lmap block $block_views {file join $::env(BUILD) $block views $block.lef}]
foreach lef [list $tech_lef $cell_lef $sram_lef {*}$block_lefs] {
    read_lef $lef
}
foreach corner {slow fast} {
    foreach file [liberty_files $corner] {
        read_liberty -corner $corner $file
    }
}
read_verilog [file join $build_dir 6_final.v]
link_design $design
foreach corner {slow fast} {
    read_spef -corner $corner [corner_spef [file join $build_dir 6_final.spef] $corner]
}

set ::clock_tree_built 1
read_sdc flow/sdc/$level.$mode.sdc
write_sdc -no_timestamp $output
