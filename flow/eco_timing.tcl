# Last setup misses on the routed top, by sizing alone
#
# The ECO repairs on extracted wires and then routes every signal net again,
# and the new wires can leave a few setup misses behind (run r11: one
# core_clk endpoint at -0.084 ns on the flow's extraction, a word queue's
# read select into its output register). This stage sizes cells on the
# routed database, with no new buffer and no new net, so the global routes
# stay as they are. Only the resized cells may move, and only the nets on
# their pins are routed again.

source flow/load.tcl
source flow/corners.tcl
source flow/spef.tcl
set ::clock_tree_built 1
load_corners 6_4_eco.odb
set block [ord::get_db_block]

set spef [file join $build_dir 6_4_eco_timing_before.spef]
extract_parasitics -ext_model_file [file join $::env(FLOW_HOME) platforms ihp-sg13g2 rcx_patterns.rules]
write_spef $spef
write_corner_spefs $spef
foreach corner {slow fast} {
    read_spef -corner $corner [corner_spef $spef $corner]
}
report_clock_slack routed_before

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Resizing a cell marks its nets dirty in the global router, which must
# therefore hold its routes (without them the resizer stops on a null net).
# The incremental session is never ended: ending it writes the guides
# again, and the kept wires then no longer follow them (run r11, attempt 2).
global_route -start_incremental
repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap -skip_vt_swap -skip_crit_vt_swap

# Only the resized cells move, and only a little
# A resized cell that the legalizer puts more than max_shift away gets its
# old cell and place back, so that its nets' guides still reach its pins
# (a trial on the unrepaired route moved one cell 106 um). The limit is two
# of the router's 7.2 um tiles: at 5 um, run r12 sent back a buffer moved
# 9.5 um that carried the fix of the one setup miss. The loop ends when no
# kept cell moved too far.
set max_shift 15.0
set dbu [$block getDbUnitsPerMicron]
proc shift_of {inst} {
    upvar before before dbu dbu
    lassign [lrange [dict get $before [$inst getName]] 1 2] x y
    lassign [$inst getLocation] nx ny
    return [expr {(abs($nx - $x) + abs($ny - $y)) / double($dbu)}]
}
set reverted {}
for {set pass 1} {$pass <= 5} {incr pass} {
    set resized {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            error "eco_timing: $name was added, which this stage must not do"
        }
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend resized $name
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    if {[llength $resized] == 0} {
        break
    }
    remove_fillers
    detailed_placement
    set far {}
    foreach name $resized {
        set inst [$block findInst $name]
        if {[shift_of $inst] > $max_shift} {
            lappend far $name
        }
    }
    puts "ECO timing: pass $pass, [llength $resized] cells resized, [llength $far] moved over $max_shift um"
    if {[llength $far] == 0} {
        break
    }
    foreach name $far {
        set inst [$block findInst $name]
        lassign [dict get $before $name] master x y orient
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setOrient $orient
        $inst setLocation $x $y
        lappend reverted $name
    }
}
if {$pass > 5} {
    error "eco_timing: resized cells still moved over $max_shift um after five passes"
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
        lappend moved $name
    }
}
foreach name $moved {
    if {$name ni $resized} {
        error "eco_timing: $name moved without being resized"
    }
}
puts "ECO timing: [llength $resized] cells resized, [llength $moved] moved, [llength $reverted] reverted"
report_clock_slack sized_estimate

# The changes go to a routing session of its own
# This session's incremental global routing writes new guides for every net,
# and the kept wires then no longer follow them: detailed routing here
# started from 738,060 violations (run r12's trial), as in run r11's second
# attempt. A new session that reads the ECO's database, with its own guides,
# takes only the changed cells and routes only their nets and the nets at
# the ports and partition pins, as the probe of run r11 did.
set changes [file join $build_dir 6_4_eco_timing_changes.tcl]
set out [open $changes w]
puts $out "# Cells resized by flow/eco_timing.tcl: name, cell, x, y, orientation (generated)"
foreach name $resized {
    set inst [$block findInst $name]
    puts $out [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $out

set openroad [list openroad -no_init -no_splash -exit -threads $::env(THREADS) \
    -log [file join $build_dir log 6_4_eco_timing_route.log] flow/eco_route.tcl]
exec env CHANGES=$changes ROUTE_FROM=6_4_eco.odb ROUTE_STAGE=6_4_eco_timing {*}$openroad >@ stdout 2>@ stderr
