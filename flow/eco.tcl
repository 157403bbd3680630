source flow/load.tcl
source flow/corners.tcl
source flow/spef.tcl
set ::clock_tree_built 1
load_corners 6_3_route.odb

set block [ord::get_db_block]
set top_level [expr {[llength $block_views] > 0}]

# Estimates for new nets
# Repairs add nets of their own, which the extracted SPEF doesn't cover.
# Placement estimates taken first give those nets a wire load, where they
# would otherwise count as having none, and the SPEF then replaces them on
# every routed net. In the partition of run r23, without them, a buffer that
# repair_design put on an SRAM address net was left driving 395 um of wire
# from a buf_1, which the SRAM input check below read as unloaded and
# sign-off as 0.686 ns of slew against the pin's 0.595.
estimate_parasitics -placement

# Extracted parasitics
# The global-route estimate missed some long nets into the SRAM pins by a
# third, and the top's long band wires by enough to miss setup, so the last
# slew, load, setup and hold misses are repaired here on the routed wires.
set spef [file join $build_dir 6_4_eco_before.spef]
extract_parasitics -ext_model_file [file join $::env(FLOW_HOME) platforms ihp-sg13g2 rcx_patterns.rules]
write_spef $spef
write_corner_spefs $spef
foreach corner {slow fast} {
    read_spef -corner $corner [corner_spef $spef $corner]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_slack routed

# Snapshot of cells and connections
proc snapshot {} {
    global block
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

lassign [snapshot] cells_before nets_before

# Delay cells with hold to spare (flow/delay_cells.tcl)
# At the top, a delay cell goes where the hold path through it keeps
# 0.15 ns without it: the hold margin below, 0.08 ns, and 0.07 ns for the
# wires that the merged nets get when they are routed again. The cells go
# before the global router's incremental session begins: destroyed inside
# it, their nets stayed on the router's list of changed nets, and ending the
# session then stopped with a segmentation fault in updateDirtyRoutes (run
# r25). The merged nets are put on that list once the session has begun,
# and the parasitics are estimated and read again after that, since a net
# touched after they were read stops the next buffer insertion (EST-0104).
if {$top_level} {
    source flow/delay_cells.tcl
    set spare_removed [remove_spare_delay_cells 0.15 [file join $build_dir 6_4_delay_cells_removed.txt]]
}

# Repair
# Only new and resized cells may move, so the routed neighbours keep their
# wires.
global_route -start_incremental
if {$top_level} {
    mark_merged_nets
    if {$spare_removed > 0} {
        estimate_parasitics -placement
        foreach corner {slow fast} {
            read_spef -corner $corner [corner_spef $spef $corner]
        }
    }
    report_clock_slack spare_delay_cells
}

# Partition outputs
# A partition's view times each output against its load, and its weak
# output drivers make that steep, so sign-off's view-based timing reads a
# long band wire 0.5 ns worse than flat timing does. Each output whose loads
# lie more than 200 um away gets a buf_8 beside the pin.
if {$top_level} {
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach name $partition_names {
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            set reach 0
            foreach sink [[sta::sta_to_db_net $net] getITerms] {
                lassign [$sink getAvgXY] found sink_x sink_y
                set reach [expr {max($reach, abs($sink_x - $x) + abs($sink_y - $y))}]
            }
            if {$reach < 200 * $dbu} {
                continue
            }
            insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 4.0}]] \
                -buffer_name partition_output$count -net_name partition_output_net$count
            incr count
        }
    }
    puts "Partition outputs buffered: $count"
}

# Clock fanout
# The builder can leave a root driving more leaf buffers than the library's
# fanout limit of 8 (apb_clk's drove 32). Its loads are split by position
# among buffers one level down.
set fanout_limit 8
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set net [get_nets -of_objects [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] <= $fanout_limit} {
        continue
    }
    set loads [lsort -command {apply {{a b} {expr {[lindex [[sta::sta_to_db_pin $a] getAvgXY] 1] - [lindex [[sta::sta_to_db_pin $b] getAvgXY] 1]}}}} $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $fanout_limit} {
        set group [lrange $loads $first [expr {$first + $fanout_limit - 1}]]
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            lassign [[sta::sta_to_db_pin $sink] getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $group \
            -location [list [expr {double($sum_x) / [llength $group] / $dbu}] [expr {double($sum_y) / [llength $group] / $dbu}]] \
            -buffer_name clock_split$count -net_name clock_split_net$count
        incr count
    }
}
puts "Clock fanout buffers: $count"

# Partition tx_clk pins
# The tree balanced these pins on placement estimates, which gave the
# 2.3 mm wires to the end partitions 0.5 ns, and put three delay buffers
# ahead of each middle partition. Routed, those long wires are fast, so the
# middle partitions' registers came 0.4 ns late and flat timing read a
# tx_clk spread of 0.611 ns. A pin more than 0.2 ns after the earliest pin
# loses delay buffers from the root side, as the step below counts them.
# The last buffer drives the pin's heavy load and is worth about 0.4 ns, so
# the 0.2 ns window keeps it where removing it would overshoot.

proc delay_buffers {pin} {
    set chain {}
    set net [get_nets -of_objects [get_pins $pin]]
    while {1} {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {![string match *_tx_clk_delay* [get_full_name $cell]]} {
            break
        }
        set chain [linsert $chain 0 [get_full_name $cell]]
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    return $chain
}

# The buffers go in one removal: removing a chain's next buffer in a
# second pass, from a net that the first pass had merged, stopped the global
# router with GRT-0703 (run r13), also with the merged net routed in
# between. Each late pin's chain therefore loses, from the root side, as
# many buffers as its measured buffer delays say bring it within 0.2 ns of
# the earliest pin, and the pins' latencies are reported after.
if {$top_level} {
    set tx_pins [lmap name $partition_names {string cat $name /tx_clk}]
    set earliest [tcl::mathfunc::min {*}[lmap pin $tx_pins {slow_latency $pin}]]
    set removed {}
    foreach pin $tx_pins {
        set latency [slow_latency $pin]
        foreach cell [delay_buffers $pin] {
            if {$latency <= $earliest + 0.2} {
                break
            }
            set delay [expr {[slow_latency $cell/X] - [slow_latency $cell/A]}]
            puts [format "%s: %.3f ns, %s removed (%.3f ns)" $pin $latency $cell $delay]
            lappend removed $cell
            set latency [expr {$latency - $delay}]
        }
    }
    if {[llength $removed] > 0} {
        remove_buffers {*}$removed
        estimate_parasitics -placement
        foreach corner {slow fast} {
            read_spef -corner $corner [corner_spef $spef $corner]
        }
    }
    foreach pin $tx_pins {
        puts [format "%s: %.3f ns, delay buffers %s" $pin [slow_latency $pin] [delay_buffers $pin]]
    }
}

# Slew, load and timing
# At the top the new nets carry only placement estimates, which came out
# up to a third under the extracted wires, so the top keeps wider margins.
#
# Every signal net is routed again below, and in run r09 that took 28 ps of
# the top's 0.03 ns hold margin at sign-off and 36 ps in flat timing. Hold is
# therefore repaired to 0.08 ns at the top and 0.05 ns in the partition,
# whose own reroute moved it by 5 ps.
if {$top_level} {
    repair_design -slew_margin 45 -cap_margin 45
    repair_timing -setup -setup_margin 0.4
    repair_timing -hold -hold_margin 0.08
} else {
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin 0.05
    repair_timing -hold -hold_margin 0.05
}

# SRAM input slew
# repair_design finds long nets into the SRAM inputs on these wires but
# leaves them, and sign-off puts 12% more capacitance on them at the slow
# corner. A buffer that gives an SRAM input more than 80% of the pin's limit
# is replaced by a buf_4.
if {[info exists sram_master]} {
    set handle [open [lindex [liberty_files slow] 1]]
    set text [read $handle]
    close $handle
    set limits {}
    foreach {match value} [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)} $text] {
        lappend limits $value
    }
    set sram_slew_limit [tcl::mathfunc::min {*}$limits]
    foreach cell [get_cells -filter "ref_name == $sram_master" *] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew <= 0.8 * $sram_slew_limit} {
                continue
            }
            set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
            if {[string match sg13g2_buf_* [get_property $driver ref_name]]} {
                replace_cell $driver sg13g2_buf_4
                puts [format "SRAM input %s at %.3f ns: %s sized to buf_4" [get_full_name $pin] $slew [get_full_name $driver]]
            } else {
                puts [format "SRAM input %s at %.3f ns: driver %s is not a buffer and stays" [get_full_name $pin] $slew [get_full_name $driver]]
            }
        }
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
# The legalizer looks 500 sites (240 um) each way by default. The top's
# band is 95% to 97% full over x = 5,500 to 6,200 um after global routing
# (run r24), whose own new cells took free sites up to 791 um away, so a new
# cell at the top may go as far as global routing lets it. Every other cell
# is locked, so only new and resized cells move.
if {$top_level} {
    detailed_placement -max_displacement {1200 400}
} else {
    detailed_placement
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Wires of changed nets
# A net gets new guides when a pin was added or removed, or when a cell on
# it changed or moved.
lassign [snapshot] cells_after nets_after
set changed_cells {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        lappend changed_cells $name
    }
}
set changed_nets [dict create]
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set changed_nets $name 1
    }
}
foreach name $changed_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] 1
        }
    }
}
foreach name [dict keys $changed_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [llength $changed_cells] cells added, resized or moved, [dict size $changed_nets] nets with new guides"
global_route -end_incremental

# Detailed routing again
# The router can't read back its own wires at the SRAM and block pins, which
# lie off the track grid (DRT-1010). Kept around a few new nets, those wires
# left 170,000 violations that did not fall, so every signal net is routed
# again from the updated guides.
if {[dict size $changed_nets] > 0} {
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {![$net isSpecial] && $wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }

    # Antennas on the new guides
    # Routed again in full, the top's nets came out with 147 antenna misses
    # (run r10), and the 289 diodes for them, added after detailed routing,
    # restarted it from 17,223 violations, which stalled at 137. At the top
    # the diodes therefore go in here, on the global routes and with a 20%
    # margin on each ratio, before any wire is drawn. Keeping the wires of
    # nets that the ECO left alone is no way round: with this session's
    # guides they gave over 300,000 violations (run r11, first attempt).
    # Without -allow_congestion, the router's rip-up after the diodes ran
    # for over 25 minutes on this database.
    if {$top_level} {
        repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20 -allow_congestion
        check_placement -verbose
    }

    set drc_report [file join $build_dir 6_4_eco_drc.rpt]
    detailed_route -output_drc $drc_report -verbose 1

    # Antenna rounds
    # At the top, even after the diodes above, 91 nets came out over the
    # ratio, and the 187 diodes of a round restarted detailed routing from
    # 10,820 violations, which stood at 149 after eleven iterations (run
    # r11, attempt 3), as in run r10. So the top runs no round: the nets
    # that the router's check still finds are listed in 6_4_antenna.rpt,
    # and sign-off's deck and the kit's deck made strict judge them.
    set rounds [expr {$top_level ? 0 : 4}]
    set round 0
    while {[check_antennas] && $round < $rounds} {
        repair_antennas sg13g2_antennanp
        detailed_route -output_drc $drc_report -verbose 1
        incr round
    }
}
check_antennas -report_file [file join $build_dir 6_4_antenna.rpt]

save_stage 6_4_eco.odb
