# Functional ECO on a routed database
#
# flow/eco_diff.py lists the new cells, the register pins that move to them
# and the cells that fall dead. Here they are applied to the release's
# routed database (ECO_FROM). The new cells go into free sites with every
# other cell locked, and only the nets whose pins changed are routed again,
# with the nets at the SRAM pins (flow/reroute.tcl says why).
source flow/load.tcl
source flow/corners.tcl
source flow/reroute.tcl
package require json
set ::clock_tree_built 1

load_corners [file normalize $::env(ECO_FROM)]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set handle [open $::env(ECO_CHANGES)]
set changes [json::json2dict [read $handle]]
close $handle

set cells_before [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        dict set cells_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
}

remove_fillers
global_route -start_incremental

# Nets named by the change list
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
    }
}

# The database keeps the brackets of flattened names escaped
proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc net_of {ref} {
    global block
    if {[dict exists $ref net]} {
        set name [dict get $ref net]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
        return $net
    }
    if {[dict exists $ref inst]} {
        set inst [find_inst [dict get $ref inst]]
        if {$inst eq "NULL"} {
            error "eco_function: no instance [dict get $ref inst]"
        }
        set iterm [$inst findITerm [dict get $ref pin]]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[dict get $ref inst]_[dict get $ref pin]_eco"]
            $iterm connect $net
        }
        return $net
    }
    if {[dict exists $ref port]} {
        set name [dict get $ref port]
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            set bterm [$block findBTerm "$name\[[dict get $ref index]\]"]
        }
        if {$bterm eq "NULL"} {
            error "eco_function: no port $name"
        }
        return [$bterm getNet]
    }
    error "eco_function: can't connect $ref"
}

# New cells
set added {}
foreach cell [dict get $changes cells] {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        error "eco_function: no cell [dict get $cell master]"
    }
    set inst [odb::dbInst_create $block $master [dict get $cell name]]
    dict for {pin ref} [dict get $cell pins] {
        set net [net_of $ref]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend added $inst
}

# Register pins onto the new cones
foreach move [dict get $changes moves] {
    set inst [find_inst [dict get $move name]]
    if {$inst eq "NULL"} {
        error "eco_function: no register [dict get $move name]"
    }
    set iterm [$inst findITerm [dict get $move pin]]
    touch [$iterm getNet]
    $iterm disconnect
    set net [net_of [dict get $move to]]
    $iterm connect $net
    touch $net
}

# Dead cells
foreach name [dict get $changes removed] {
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
        error "eco_function: no cell $name to remove"
    }
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
}
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr emptied
    }
}
puts "ECO function: [llength $added] cells added, [llength [dict get $changes removed]] removed,\
    [llength [dict get $changes moves]] register pins moved, $emptied nets emptied"

# Placement of the new cells
# Each starts at the mean of the pins it connects to among placed cells,
# over a few passes for cells that connect only to new ones, and the
# legaliser then finds free sites with every other cell locked.
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set position [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $added {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $position [$neighbour getName]]} {
                    lassign [dict get $position [$neighbour getName]] x y
                } elseif {[dict exists $cells_before [$neighbour getName]]} {
                    lassign [$neighbour getLocation] x y
                } else {
                    continue
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count > 0} {
            dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach inst $added {
    if {![dict exists $position [$inst getName]]} {
        error "eco_function: [$inst getName] connects to no placed cell"
    }
    $inst setLocation {*}[dict get $position [$inst getName]]
    $inst setPlacementStatus PLACED
}

# Fanout
# Synthesis leaves the fanout to placement's repair, so a changed net with
# more loads than the library's limit of 8 gets a buffer for each group of
# up to 8 loads, by position.
set fanout_limit 8
set buffer_master [$db findMaster sg13g2_buf_2]
set split 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isFiller]
                && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] <= $fanout_limit} {
        continue
    }
    set loads [lsort -command {apply {{a b} {expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $fanout_limit} {
        set group [lrange $loads $first [expr {$first + $fanout_limit - 1}]]
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set buffer_name $::env(ECO_PREFIX)_fanout$split
        set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
        set buffer_net [odb::dbNet_create $block ${buffer_name}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffer_net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $buffer_net
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend added $buffer
        touch $buffer_net
        incr split
    }
    puts "ECO function: $name drives [llength $loads] loads, split into groups of $fanout_limit"
}
puts "ECO function: $split fanout buffers"

foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
if {$moved > 0} {
    error "eco_function: $moved cells of the release moved"
}
set displacement 0.0
foreach inst $added {
    if {![dict exists $position [$inst getName]]} {
        continue
    }
    lassign [dict get $position [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    set displacement [expr {max($displacement, (abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu))}]
}
puts [format "ECO function: new cells placed, largest move from the start point %.1f um" $displacement]

# Routing of the changed nets
foreach inst $added {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set routed [reroute_nets [dict keys $touched] [file join $build_dir 6_4_eco_drc.rpt]]
puts "ECO function: [dict size $touched] nets changed, $routed nets routed again"

# Antenna rounds on the new wires, as in the release's own ECO stage
set round 0
while {[check_antennas] && $round < 4} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc [file join $build_dir 6_4_eco_drc.rpt] -verbose 1
    incr round
}
check_antennas -report_file [file join $build_dir 6_4_antenna.rpt]

save_stage 6_4_eco.odb
