source flow/load.tcl
source flow/corners.tcl
load_corners 5_2_stitch.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked
# apart from the registers. Their clock pins leave the net here and join the
# register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

# Tree
# The cells' fanout limit of 8 binds the tree, so clusters stay at 8 sinks.
# The root is buffered every 200 um: at 100 um tx_clk took 12 buffers from
# its pin and 1.95 ns at the slow corner, at 200 um 7 and 1.46 ns.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 -apply_ndr none -repair_clock_nets

# SRAMs onto the register tree
# Each clock pin joins the nearest leaf net that has room under the fanout limit.
proc leaf_nets {net} {
    set leaves {}
    set branches {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set branch [[$inst findITerm X] getNet]
            if {$branch ne "NULL"} {
                lappend branches $branch
            }
        }
    }
    if {![llength $branches]} {
        return [list $net]
    }
    foreach branch $branches {
        lappend leaves {*}[leaf_nets $branch]
    }
    return $leaves
}

foreach entry $sram_clocks {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found x y
    set best {}
    foreach net [leaf_nets [$block findNet $root]] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getITerms]] > 8} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    lassign $best net distance
    $iterm connect $net
    puts [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$net getName] [expr {double($distance) / $dbu}]]
}

# Port budgets from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_slack tree

# Timing repair
repair_timing -setup -setup_margin 0.05 -repair_tns 100

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 0.05
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {![dict exists $before [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
puts [format "Hold buffers: %d, %.1f um2, %.2f%% of %.1f um2 of standard cells (budget 8%%)" \
    $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]

# Legalize
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_slack cts

save_stage 6_1_cts.odb
