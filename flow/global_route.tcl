source flow/load.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners 6_1_cts.odb

set db [ord::get_db]
set block [ord::get_db_block]

# The top's band is dense enough that the default search can leave a cell
# without a site, so the legalizer may look further.
set displacement {1200 400}

# New cells only
# A level may keep every placed cell where it is while the cells that this
# stage adds or changes are legalized. In the top's band, 96% full over
# stretches of 250 um after the tree, the legalization after run r23's
# repairs moved cells that had not changed by up to 744 um, which left
# buffers driving 1.5 pF at slews of 10 to 25 ns (setup -91.8 ns). With
# the other cells held, a new cell takes the nearest free site instead.
if {![info exists legalize_new_cells_only]} {
    set legalize_new_cells_only 0
}
proc placed_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        }
    }
    return $cells
}
proc legalize {before} {
    global legalize_new_cells_only displacement
    set held {}
    if {$legalize_new_cells_only} {
        foreach inst [[ord::get_db_block] getInsts] {
            set name [$inst getName]
            if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
                    && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
        puts "Legalization holds [llength $held] cells"
    }
    detailed_placement -max_displacement $displacement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
set cells_before [placed_cells]

# Input diodes
# The partition's abstract carries no antenna area, so the top's router can
# leave a long wire on an input pin. A diode beside each input pin protects
# the gates behind it.
set diode [$db findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set inst [odb::dbInst_create $block $diode input_diode$count]
    [$inst findITerm A] connect [$bterm getNet]
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$diode getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$diode getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
}
puts "Input diodes: $count"

# Block diodes
# A hardened block's abstract has no antenna area either. Its inputs get a
# diode beside the pin, and its outputs one beside each gate they drive.
proc place_diode {iterm name} {
    global block core diode
    set inst [odb::dbInst_create $block $diode $name]
    [$inst findITerm A] connect [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $block_views} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            place_diode $iterm block_diode$count
            incr count
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
                    place_diode $sink block_diode$count
                    incr count
                }
            }
        }
    }
}

# SRAM input diodes
# The kit's antenna deck, made strict about diodes that only a higher metal
# joins, read cumulative ratios of 203 to 253 on SRAM input gates whose long
# Metal3 wires run along the pin row, while the router's own check passed
# them. Each SRAM input on a net with a logic driver gets a diode beside it.
foreach inst [$block getInsts] {
    if {![info exists sram_master] || [[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set tied 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            place_diode $iterm block_diode$count
            incr count
        }
    }
}
puts "Block diodes: $count"

global_connect
legalize $cells_before
check_placement -verbose

# Layer adjustments
# Crowding Metal2 slows detailed routing most, so the lower layers keep
# more of their tracks free. A level may set its own.
if {![info exists route_adjustments]} {
    set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
}
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Grid origin
# The partitions' pins sit on their north edge. A gcell row that straddles
# that edge keeps only the tracks above it, and the router overflowed there
# running long segments along the edge. The grid is shifted so that a gcell
# row starts 1 um below the edge. The gcell is 15 Metal2 tracks.
set dbu [$block getDbUnitsPerMicron]
set gcell [expr {15 * round(0.48 * $dbu)}]
set grid_origin {0 0}
set block_top {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $block_views} {
        set block_top [expr {$block_top eq "" ? [[$inst getBBox] yMax] : max($block_top, [[$inst getBBox] yMax])}]
    }
}
if {$block_top ne ""} {
    set grid_origin [list 0 [expr {($block_top - $dbu) % $gcell}]]
}
puts "Global routing grid origin: $grid_origin"

# The top's band needed 24 and 23 of 30 extra iterations to clear its
# overflow (runs r13 and r23), so the router may take 50.
global_route -grid_origin $grid_origin -congestion_iterations 50 \
    -congestion_report_file [file join $build_dir 6_2_congestion.rpt] -verbose

set grid [$block getGCellGrid]
set rows [$grid getGridY]
if {[llength $rows] < 2 || [lindex $rows 1] - [lindex $rows 0] != $gcell} {
    error "the router's gcell is not the $gcell DBU that the grid origin assumes"
}

estimate_parasitics -global_routing
report_clock_slack routed_global

# Repair on the routed estimate
# Routed nets at the SRAM pin rows came out up to a third above this
# estimate, and sign-off adds 12% of capacitance at the slow corner, so slew,
# load and hold keep wide margins here. The repaired cells are legalized and
# only the nets that moved are routed again.
set cells_before [placed_cells]
repair_design -slew_margin 40 -cap_margin 40
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
# The band's routes have little slack: in run r13 the first routing needed
# 24 of its 30 extra iterations to clear overflow (in the word queues' rows
# and the south margin), and the routes of the repaired nets then stopped
# with GRT-0232. They may therefore leave gcells over capacity, which the
# report lists for detailed routing to resolve; the count is printed (none
# in run r13).
global_route -start_incremental
legalize $cells_before
check_placement -verbose
set repair_report [file join $build_dir 6_2_congestion_repair.rpt]
file delete $repair_report
global_route -end_incremental -allow_congestion -congestion_report_file $repair_report
set overflow_gcells 0
if {[file exists $repair_report]} {
    set handle [open $repair_report]
    set overflow_gcells [regexp -all {overflow:\d+} [read $handle]]
    close $handle
}
puts "Repaired routes: $overflow_gcells gcells over capacity"

# Antennas
# The diodes' routes, like the repaired nets' above, may leave gcells over
# capacity (GRT-0232 in run r13 otherwise).
# With new cells only, every placed cell is held while the repair places
# its diodes.
set held {}
if {$legalize_new_cells_only} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
}
repair_antennas sg13g2_antennanp -iterations 5 -allow_congestion
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
check_antennas -report_file [file join $build_dir 6_2_antenna.rpt]

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_slack global_route

save_stage 6_2_global_route.odb

# Congestion picture
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -resolution 1.5 [file join $build_dir 6_2_congestion.png]
