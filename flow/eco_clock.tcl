# Clock slew at the typical corner, on the routed top
#
# Sign-off holds the clock slew at every register to 150 ps at the typical
# corner. After the ECO's full reroute, run r12's top had ten clock pins over
# it (152 to 172 ps) on three leaf nets of the tree, which the flow's own
# repairs, at the slow and fast corners with their own limits, did not see.
# The tree stage now sizes the clock drivers against a slow-corner bound on
# the placement estimate (flow/cts_top.tcl, "Clock-pin slew"); this stage
# times the typical corner itself on the extracted wires of the routed top,
# and sizes up the buffer that drives each leaf net with a sink over
# target_slew until every sink is under it (or the largest buffer is
# reached). It legalizes with every other cell locked, and routes again only
# the resized buffers' nets and the nets at the top's ports and the
# partitions' pins, in a session of its own (flow/eco_route.tcl and
# flow/reroute.tcl). With no sink over the target it
# changes nothing and routes nothing. The target keeps 5 ps from the limit:
# the flow's extraction gave the same 171.9 ps as sign-off on run r12's
# worst pin. A leaf buffer of sg13g2_buf_8 had no room for sg13g2_buf_16
# within 15 um, and the legalizer put it 55 um away, so a resized buffer may
# move up to 60 um here. Its nets are routed again from their old guides,
# and sign-off's LVS and DRC judge whether they reach it.

source flow/load.tcl
source flow/spef.tcl
set ::clock_tree_built 1
set target_slew 0.145
set max_shift 60.0
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

define_corners typ
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach block_name $block_views {
    read_lef [file join $::env(BUILD) $block_name views $block_name.lef]
}
foreach file [liberty_files typ] {
    read_liberty -corner typ $file
}
read_db [file join $build_dir 6_4_eco_timing.odb]
read_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set spef [file join $build_dir 6_4_eco_clock_before.spef]
extract_parasitics -ext_model_file [file join $::env(FLOW_HOME) platforms ihp-sg13g2 rcx_patterns.rules]
write_spef $spef
write_corner_spefs $spef
read_spef -corner typ [corner_spef $spef typ]

# in ns (the vertex gives seconds)
proc pin_slew {pin} {
    set vertex [lindex [$pin vertices] 0]
    return [expr {1e9 * max([$vertex slew rise max], [$vertex slew fall max])}]
}

# Leaf nets with a sink over the target, by the buffer that drives them
set drivers [dict create]
# The partitions' clock pins are judged against their own views, not here.
foreach pin [all_registers -clock_pins] {
    set slew [pin_slew $pin]
    if {$slew <= $target_slew} {
        continue
    }
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    set cell [$block findInst $cell_name]
    if {$cell eq "NULL"} {
        set cell [$block findInst [string map {\\ ""} $cell_name]]
    }
    if {$cell ne "NULL" && [[$cell getMaster] isBlock]} {
        continue
    }
    set net [get_nets -of_objects $pin]
    set driver ""
    foreach candidate [get_pins -of_objects $net -filter "direction == output"] {
        set driver $candidate
    }
    if {$driver eq ""} {
        error "eco_clock: no driver for [get_full_name $pin]"
    }
    set inst_name [get_full_name [get_cells -of_objects $driver]]
    puts [format "ECO clock: %s at %.3f ns, driven by %s" [get_full_name $pin] $slew $inst_name]
    dict lappend drivers $inst_name $pin
}

proc worst_of {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [pin_slew $pin])}]
    }
    return $worst
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set resized {}
dict for {name pins} $drivers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco_clock: no instance $name"
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $sizes $master]
    if {$index < 0} {
        error "eco_clock: $name is a $master, not a buffer this stage sizes"
    }
    set slew [worst_of $pins]
    while {$slew > $target_slew && $index < [llength $sizes] - 1} {
        incr index
        $inst swapMaster [$db findMaster [lindex $sizes $index]]
        set slew [worst_of $pins]
    }
    puts [format "ECO clock: %s from %s to %s, worst sink %.3f ns" $name $master [lindex $sizes $index] $slew]
    if {[lindex $sizes $index] ne $master} {
        lappend resized $name
    }
    if {$slew > $target_slew} {
        puts "ECO clock: $name still drives a sink over $target_slew ns"
    }
}

# Legal places, with every other cell locked
if {[llength $resized] > 0} {
    foreach inst [$block getInsts] {
        if {[$inst getName] ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}
check_placement -verbose
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [dict get $before $name] master x y
    lassign [$inst getLocation] nx ny
    set shift [expr {(abs($nx - $x) + abs($ny - $y)) / double($dbu)}]
    if {$shift > 0 && $name ni $resized} {
        error "eco_clock: $name moved without being resized"
    }
    if {$shift > $max_shift} {
        error "eco_clock: $name moved $shift um, over $max_shift; its nets' guides would not reach it"
    }
}

# The changes go to a routing session of its own
# Routed in this session, after its extraction, the nets started from
# 849,821 violations (run r13's trial on run r12's database), so a new
# session reads the database that this one started from, takes the
# resized cells and routes (flow/eco_route.tcl).
set changes [file join $build_dir 6_4_eco_clock_changes.tcl]
set out [open $changes w]
puts $out "# Clock buffers resized by flow/eco_clock.tcl: name, cell, x, y, orientation (generated)"
foreach name $resized {
    set inst [$block findInst $name]
    puts $out [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $out
puts "ECO clock: [llength $resized] buffers resized"

set openroad [list openroad -no_init -no_splash -exit -threads $::env(THREADS) \
    -log [file join $build_dir log 6_4_eco_clock_route.log] flow/eco_route.tcl]
exec env CHANGES=$changes ROUTE_FROM=6_4_eco_timing.odb ROUTE_STAGE=6_4_eco_clock {*}$openroad >@ stdout 2>@ stderr
