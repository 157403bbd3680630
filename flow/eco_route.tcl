# Routing of an ECO stage's cell changes, in a session of its own
#
# flow/eco_timing.tcl and flow/eco_clock.tcl size cells on the routed top
# and write each changed cell's new cell and place to the file that CHANGES
# names. This session reads the database that the sizing started from
# (ROUTE_FROM), with its own guides, applies those changes and routes again
# only the changed cells' nets and, as flow/reroute.tcl says why, every net
# at the top's ports and the partitions' pins; it saves ROUTE_STAGE.odb.
# The sizing sessions can't route themselves: one that called global_route
# -start_incremental wrote new guides for every net (detailed routing then
# started from 738,060 violations, run r12's trial), and one that extracted
# parasitics started from 849,821 (run r13's trial of eco_clock on run r12's
# database). Routing the nets at the partitions' pins again in this way took
# run r10's routed top from 6,421 violations to none in four iterations.

source flow/load.tcl
source flow/corners.tcl
source flow/reroute.tcl
set ::clock_tree_built 1
set stage $::env(ROUTE_STAGE)
load_corners $::env(ROUTE_FROM)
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
        error "eco_route: no instance $name"
    }
    set cell [$db findMaster $master]
    if {$cell eq "NULL" || ![$inst swapMaster $cell]} {
        error "eco_route: $name can't take $master"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend changed $name
}
close $file
puts "ECO route $stage: [llength $changed] cells changed"
check_placement -verbose

set changed_nets [instance_nets $changed]
set count [reroute_nets $changed_nets [file join $build_dir ${stage}_drc.rpt]]
puts "ECO route $stage: [llength $changed_nets] nets on changed cells, $count nets routed again"
check_antennas -report_file [file join $build_dir ${stage}_antenna.rpt]

save_stage $stage.odb
