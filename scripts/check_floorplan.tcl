# Floorplan and scan targets of one level

source flow/load.tcl
source [file join $::env(BUILD) outline.tcl]

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc is_macro {inst} {
    return [[$inst getMaster] isBlock]
}

proc finish {subject} {
    global failures
    if {[llength $failures]} {
        foreach failure $failures {
            puts "FAIL $failure"
        }
        exit 1
    }
    puts "Floorplan and scan targets met on $subject"
    exit 0
}

# Solved outline
# The strip is 6:1 within the rows' rounding, the channels stay within
# their width and the band holds rows.
set ratio [expr {$solved_top_width / $solved_top_height}]
puts [format "Strip %.2f x %.2f um (ratio %.3f), partition %.2f x %.2f um, band %.2f um" \
    $solved_top_width $solved_top_height $ratio $solved_partition_width $solved_partition_height $solved_band]
if {abs($ratio - $strip_ratio) > 0.03} {
    fail [format "the strip's ratio is %.3f, not %.1f" $ratio $strip_ratio]
}
set channel [expr {$solved_partition_step - $solved_partition_width}]
if {$channel < 0 || $channel > $strip_channel + 0.01} {
    fail [format "the channels are %.2f um" $channel]
}
if {$solved_band < 2 * 3.78} {
    fail [format "the band is %.2f um" $solved_band]
}

# Scan ports
# Every planned chain, the partitions' included, has its own scan_in and
# scan_out bit.
set netlist [open [file join $build_dir 1_synth.v]]
set netlist_text [read $netlist]
close $netlist
set chains 0
foreach {clock count} $scan_chains {
    incr chains $count
}
if {$level eq "galium_gmp"} {
    set settings [interp create]
    set partition_chains 0
    foreach {clock count} [$settings eval {source flow/client_pair.tcl; set scan_chains}] {
        incr partition_chains $count
    }
    interp delete $settings
    incr chains [expr {[llength $partition_names] * $partition_chains}]
}
foreach port {scan_in scan_out} {
    if {![regexp "(?:input|output) \\\[(\\d+):0\\\] $port;" $netlist_text -> msb]} {
        fail "the netlist has no $port bus"
    } elseif {$msb + 1 != $chains} {
        fail "$port has [expr {$msb + 1}] bits for $chains planned chains"
    }
}

# Settings only
# Without a database the level's flops are counted by clock in the netlist,
# through its clock gates, against the planned chains.
if {![info exists ::env(DATABASE)]} {
    set gated {}
    set gate {}
    set flops {}
    set master ""
    foreach line [split $netlist_text "\n"] {
        if {[regexp {^  (sg13g2_\w+) } $line -> master]} {
            continue
        }
        if {[regexp {^\s+\.(G?CLK)\((.*)\),?$} $line -> pin net]} {
            set net [string trim $net]
            if {$master eq "sg13g2_slgcp_1"} {
                dict set gate $pin $net
                if {[dict size $gate] == 2} {
                    dict set gated [dict get $gate GCLK] [dict get $gate CLK]
                    set gate {}
                }
            } elseif {[string match sg13g2_*df* $master]} {
                lappend flops $net
            }
        }
    }
    set counts {}
    foreach net $flops {
        while {[dict exists $gated $net]} {
            set net [dict get $gated $net]
        }
        dict incr counts $net
    }
    dict for {net count} $counts {
        if {![dict exists $scan_chains $net]} {
            fail "$count flops are clocked by $net, which has no planned chain"
        }
    }
    foreach {clock chains} $scan_chains {
        set count [expr {[dict exists $counts $clock] ? [dict get $counts $clock] : 0}]
        puts [format "%s: %d flops for %d chains of at most %d" $clock $count $chains $scan_chain_length]
        if {$count > $chains * $scan_chain_length} {
            fail "$clock has $count flops, more than $chains chains of $scan_chain_length"
        }
    }
    finish "the settings of $level"
}

# Utilization at the start of placement
# Standard-cell area over the core less the macros and their keep-outs, on
# the scan database beside the placed one.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db [file join [file dirname $::env(DATABASE)] 3_scan.odb]
set floorplan [[$floorplan_db getChip] getBlock]
set dbu [$floorplan getDbUnitsPerMicron]
set core [$floorplan getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set keepout 0.0
foreach inst [$floorplan getInsts] {
    set box [$inst getBBox]
    set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
    if {![is_macro $inst]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

if {$level eq "client_pair"} {
    foreach inst [$floorplan getInsts] {
        if {[is_macro $inst]} {
            set box [$inst getBBox]
            set keepout [expr {$keepout + ([microns [$box getDX]] + 2 * $sram_halo) * ([microns [$box getDY]] + $sram_halo)}]
        }
    }
    set target $core_utilization
} else {
    # The partitions and the plain channels between them fill one row.
    foreach inst [$floorplan getInsts] {
        if {[is_macro $inst]} {
            set keepout [expr {[microns [[$inst getBBox] getDY]] * [microns [$core dx]]}]
        }
    }
    set target $core_utilization
}
set utilization [expr {$cell_area / ($core_area - $keepout)}]
puts [format "Floorplan utilization %.1f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $target}]]
if {abs($utilization - $target) > 0.01} {
    fail [format "floorplan utilization %.1f%% is off the target of %.0f%%" [expr {100 * $utilization}] [expr {100 * $target}]]
}

# Placed design
read_views
read_db $::env(DATABASE)
read_constraints
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [$block getInsts] {if {[is_macro $inst]} {set inst} else continue}]]

# Die against the solved outline
if {$level eq "client_pair"} {
    set solved [list $solved_partition_width $solved_partition_height]
} else {
    set solved [list $solved_top_width $solved_top_height]
}
lassign $solved width height
if {abs([microns [$die dx]] - $width) > 0.01 || abs([microns [$die dy]] - $height) > 0.01} {
    fail [format "the die is %.2f x %.2f um, the solved outline %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]] $width $height]
}

# Cells inside the core
# Global placement may leave a cell across the core's edge, so only a
# legalized database is held to it.
set outside 0
set legalized [expr {[file tail $::env(DATABASE)] ne "5_1_global_place.odb"}]
foreach inst [$block getInsts] {
    if {!$legalized || [is_macro $inst] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        if {[incr outside] <= 10} {
            fail "[$inst getName] at ([microns [$box xMin]], [microns [$box yMin]]) lies outside the core"
        }
    }
}
if {$outside > 10} {
    fail "[expr {$outside - 10}] more cells lie outside the core"
}

# Pin sides
# A port must sit on the edge that its interface faces.
proc edge_of {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} {
        return north
    } elseif {[$box yMin] == [$die yMin]} {
        return south
    } elseif {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    }
    return none
}

proc check_side {patterns side} {
    global block
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name] && [edge_of $bterm] ne $side} {
                fail "pin $name is on the [edge_of $bterm] edge, not $side"
            }
        }
    }
}

proc pin_x {name} {
    global block
    set box [[$block findBTerm $name] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Routing layers
# Signal pins stay at or under the top signal layer, and the supply straps
# use the level's grid layers.
set top_signal [[[ord::get_db] getTech] findLayer $max_signal_layer]
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
                fail "pin [$bterm getName] is on [$layer getName], above $max_signal_layer"
            }
        }
    }
}
foreach name {VDD VSS} {
    set layers {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL"} {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    foreach layer $grid_layers {
        if {![dict exists $layers $layer]} {
            fail "$name has no straps on $layer"
        }
    }
}

if {$level eq "client_pair"} {

    # SRAMs
    # Client 0's SRAM is in R0 on the north edge of the core, client 1's in
    # MX on the south edge, one above the other.
    if {[llength $macros] != 2} {
        fail "expected two SRAMs, found [llength $macros]"
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[regexp {^client\\?\[0} $name]} {
            set north $inst
            if {[$inst getOrient] ne "R0" || [$box yMax] != [$core yMax]} {
                fail "$name is [$inst getOrient] at the top [microns [$box yMax]], not R0 on the north edge"
            }
        } else {
            set south $inst
            if {[$inst getOrient] ne "MX" || [$box yMin] != [$core yMin]} {
                fail "$name is [$inst getOrient] at the bottom [microns [$box yMin]], not MX on the south edge"
            }
        }
    }
    if {[[$north getBBox] xMin] != [[$south getBBox] xMin]} {
        fail "the SRAMs are not stacked"
    }

    # Halos
    # No row reaches into an SRAM's halo, and after detailed placement no
    # cell lies there.
    set halo [expr {round($sram_halo * $dbu)}]
    set legal [expr {[file tail $::env(DATABASE)] eq "5_place.odb"}]
    foreach inst $macros {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $halo + 1}]
        set x1 [expr {[$box xMax] + $halo - 1}]
        set y0 [expr {[$box yMin] - $halo + 1}]
        set y1 [expr {[$box yMax] + $halo - 1}]
        set objects [$block getRows]
        if {$legal} {
            set objects [concat $objects [lmap other [$block getInsts] {if {[is_macro $other]} continue else {set other}}]]
        }
        foreach object $objects {
            set shape [$object getBBox]
            if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
                fail "[$object getName] lies within the halo of [$inst getName]"
                break
            }
        }
    }

    # Pins by interface
    check_side $north_pins north
    check_side $south_pins south
    set west_end [[$north getBBox] xMin]
    set east_start [[$north getBBox] xMax]
    dict for {bus width} $client_buses {
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![regexp "^$bus\\\[(\\d+)\\\]$" $name -> bit]} {
                continue
            }
            set client [expr {$bit / $width}]
            set x [pin_x $name]
            if {($client == 0 && $x > $west_end) || ($client == 1 && $x < $east_start)} {
                fail "pin $name is not over client $client's column"
            }
        }
    }

} else {

    # Partitions
    # Four partitions in a row, west to east in instance order, on the south
    # margin, with plain channels of at most the strip's channel between them.
    set names [lmap inst $macros {$inst getName}]
    if {$names ne {u_pair0 u_pair1 u_pair2 u_pair3}} {
        fail "partitions from west to east are $names"
    }
    set previous {}
    foreach inst $macros {
        set box [$inst getBBox]
        set margin [microns [expr {[$box yMin] - [$die yMin]}]]
        if {abs($margin - $strip_south_margin) > 0.5} {
            fail [format "[$inst getName] is %.2f um from the south edge" $margin]
        }
        if {[$inst getOrient] ne "R0"} {
            fail "[$inst getName] is [$inst getOrient]"
        }
        if {$previous ne ""} {
            set channel [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
            if {$channel > $strip_channel + 0.01 || $channel < 0} {
                fail [format "channel west of [$inst getName] is %.2f um" $channel]
            }
        }
        set previous $inst
    }

    # Pins by interface
    check_side {odu_* core_clk core_rst_n scan_* test_mode} north
    check_side {client_* tx_clk tx_rst_n} south
    check_side {apb_*} west

    # Each partition's chains enter and leave over it, the top's core_clk
    # chains at the centre and its apb_clk chain at the west end.
    for {set index 0} {$index < 4} {incr index} {
        set partition [lindex $macros $index]
        for {set bit [expr {5 * $index}]} {$bit < 5 * $index + 5} {incr bit} {
            foreach port {scan_in scan_out} {
                set x [pin_x "$port\[$bit\]"]
                if {$x < [[$partition getBBox] xMin] || $x > [[$partition getBBox] xMax]} {
                    fail "pin $port\[$bit\] is not over [$partition getName]"
                }
            }
        }
    }
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    for {set bit 20} {$bit < 30} {incr bit} {
        foreach port {scan_in scan_out} {
            set x [microns [pin_x "$port\[$bit\]"]]
            if {$bit < 29 && abs($x - [microns $centre]) > 300} {
                fail [format "pin $port\[$bit\] is %.0f um from the centre" [expr {$x - [microns $centre]}]]
            } elseif {$bit == 29 && $x > 100} {
                fail [format "pin $port\[$bit\] is %.0f um from the west end" $x]
            }
        }
    }

    # Each client's bits lie together over its own partition, client 0 westmost.
    for {set client 0} {$client < 8} {incr client} {
        set partition [lindex $macros [expr {$client / 2}]]
        set low [[$partition getBBox] xMin]
        set high [[$partition getBBox] xMax]
        foreach {bus width} {client_data 20 client_pi 16 client_valid 1} {
            for {set bit [expr {$client * $width}]} {$bit < ($client + 1) * $width} {incr bit} {
                set x [pin_x "$bus\[$bit\]"]
                if {$x < $low || $x > $high} {
                    fail "pin $bus\[$bit\] is not over [$partition getName]"
                }
            }
        }
    }
}

# Scan
# No plain flop is left, and each clock's flops fit its planned chains.
set plain 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_dfr* [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain} {
    fail "$plain flops are not scan flops"
}
foreach {clock chains} $scan_chains {
    set count 0
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        if {[string match sg13g2_sdf* [get_property [get_property $cell liberty_cell] name]]} {
            incr count
        }
    }
    puts [format "%s: %d scan flops for %d chains of at most %d" $clock $count $chains $scan_chain_length]
    if {$count > $chains * $scan_chain_length} {
        fail "$clock has $count flops, more than $chains chains of $scan_chain_length"
    }
}

finish $::env(DATABASE)
