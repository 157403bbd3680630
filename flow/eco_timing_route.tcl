# Routing of the last setup fixes, in a session of its own
#
# flow/eco_timing.tcl sizes cells on the routed top and writes each resized
# cell's new cell and place to the file that CHANGES names. This session
# reads the ECO's database with its own guides, applies those changes and
# routes again only the resized cells' nets and, as flow/reroute.tcl says
# why, every net at the top's ports and the partitions' pins. Routing the
# nets at the partitions' pins again in this way took run r10's routed top
# from 6,421 violations to none in four iterations.

source flow/load.tcl
source flow/corners.tcl
source flow/reroute.tcl
set ::clock_tree_built 1
load_corners 6_4_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]

set changed {}
set file [open $::env(CHANGES)]
foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_timing_route: no instance $name"
    }
    set cell [$db findMaster $master]
    if {$cell eq "NULL" || ![$inst swapMaster $cell]} {
        error "eco_timing_route: $name can't take $master"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend changed $name
}
close $file
puts "ECO timing route: [llength $changed] cells changed"
check_placement -verbose

set changed_nets [instance_nets $changed]
set count [reroute_nets $changed_nets [file join $build_dir 6_4_eco_timing_drc.rpt]]
puts "ECO timing route: [llength $changed_nets] nets on changed cells, $count nets routed again"
check_antennas -report_file [file join $build_dir 6_4_eco_timing_antenna.rpt]

save_stage 6_4_eco_timing.odb
