source flow/load.tcl
source flow/corners.tcl
load_corners 5_2_stitch.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tree
# The partitions' clock pins are macro sinks. The builder counts the
# latency that their views carry, so they get their clock earlier than the
# band's registers by about their own tree.
# The trunk runs 2.9 mm each way along the band. Buffered every 100 um it
# took 25 buffers and 4.4 ns to the registers, almost all of it buffer
# delay, so the trunk's buffers stand 400 um apart. The leaves drive eight
# sinks within 60 um, which a buf_8 serves at half a buf_16's area.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -sink_clustering_buffer sg13g2_buf_8 \
    -distance_between_buffers 400 -apply_ndr none -repair_clock_nets

# Port budgets from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latency to each partition pin and the spread over the band's registers
proc report_tree {stage} {
    global partition_names
    set registers [::clock_arrival::latencies [::clock_arrival::macros]]
    foreach clock {core_clk tx_clk} {
        foreach name $partition_names {
            set vertex [lindex [[get_pins $name/$clock] vertices] 0]
            set times {}
            foreach side {min max} {
                dict for {key time} [::clock_arrival::edges $vertex rise $side] {
                    dict set times [lindex $key 1] $side $time
                }
            }
            dict for {corner range} $times {
                puts [format "%s %s %s/%s: %.3f to %.3f ns" $stage $corner $name $clock \
                    [expr {[dict get $range min] * 1e9}] [expr {[dict get $range max] * 1e9}]]
            }
        }
    }
    dict for {clock pins} $registers {
        set times {}
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict lappend times $corner $time
            }
        }
        dict for {corner values} $times {
            puts [format "%s %s %s registers: %d, %.3f to %.3f ns, mean %.3f ns" $stage $corner $clock \
                [llength $values] [expr {[tcl::mathfunc::min {*}$values] * 1e9}] \
                [expr {[tcl::mathfunc::max {*}$values] * 1e9}] [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e9}]]
        }
    }
}

report_tree tree

# tx_clk balance
# The builder reaches tx_clk pins at different distances from the root
# through different wire, about 0.4 ns apart. A pin that the tree reaches
# early gets buffers ahead of it, one at a time, until it is within
# 0.1 ns of the latest.

set tx_pins [lmap name $partition_names {string cat $name /tx_clk}]
set latest [tcl::mathfunc::max {*}[lmap pin $tx_pins {slow_latency $pin}]]
foreach pin $tx_pins {
    set count 0
    while {[slow_latency $pin] < $latest - 0.1 && $count < 8} {
        set net [get_nets -of_objects [get_pins $pin]]
        set name [string map {/ _} $pin]_delay$count
        insert_buffer -buffer_cell sg13g2_buf_2 -net $net -load_pins [get_pins $pin] -buffer_name $name -net_name $name
        estimate_parasitics -placement
        incr count
    }
    puts [format "%s: %d buffers, %.3f ns" $pin $count [slow_latency $pin]]
}

# Clock-pin slew
# Sign-off holds every register's clock pin to 150 ps at the typical
# corner, which this flow doesn't load. In the kit's tables the slow
# corner's output slews are about 1.55 times the typical's (sg13g2_buf_2
# and sg13g2_buf_8 at equal load and input slew), but the routed wires add
# more than the placement estimate: on run r12's databases the balance
# buffer core_clk_balance_6924401 read 0.207 ns at slow on the estimate here
# and 172 ps typical on the routed wires, and the ten pins over 150 ps sat
# behind two buf_2 balance buffers and one buf_8 leaf buffer. A buffer whose
# register clock pins see more than clock_pin_slew at slow on the estimate
# (0.16 ns, about 133 ps typical routed at that ratio) is sized up one step
# at a time until none does or it is a buf_16. The partitions' clock pins
# are judged inside their own views, and flow/eco_clock.tcl times the
# typical corner itself on the routed top.
set clock_pin_slew 0.16
set clock_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc clock_pin_slews {pins} {
    # brings the timing up to date after a change
    sta::worst_slack_cmd max
    set worst 0.0
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set worst [expr {max($worst, 1e9 * max([$vertex slew rise max], [$vertex slew fall max]))}]
    }
    return $worst
}

# Where the largest buffer is not enough, the net's wire is the cause: the
# builder left run r12's leaf 137 with eight sinks from 18 to 1,225 um, two
# of them 800 um from the rest. Its loads are then split at the widest gap
# along the net's longer side, and each side gets an sg13g2_buf_8 at its
# centre.
set split_count 0
proc split_clock_loads {stage inst} {
    global split_count
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set net [get_nets -of_objects [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]]
    set points {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend points [list $pin $x $y]
    }
    if {[llength $points] < 2} {
        puts "$stage clock slew: [$inst getName] drives one load over the bound"
        return
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set cut 0
    set widest -1
    for {set k 0} {$k < [llength $points] - 1} {incr k} {
        set gap [expr {[lindex $points [expr {$k + 1}] $axis] - [lindex $points $k $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $k
        }
    }
    foreach group [list [lrange $points 0 $cut] [lrange $points [expr {$cut + 1}] end]] {
        set sum_x 0
        set sum_y 0
        foreach point $group {
            incr sum_x [lindex $point 1]
            incr sum_y [lindex $point 2]
        }
        set location [list [expr {double($sum_x) / [llength $group] / $dbu}] [expr {double($sum_y) / [llength $group] / $dbu}]]
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins [lmap point $group {lindex $point 0}] \
            -location $location -buffer_name clock_slew_split$split_count -net_name clock_slew_split_net$split_count
        puts [format "%s clock slew: clock_slew_split%d at (%.1f, %.1f) takes %d loads of %s" $stage $split_count \
            {*}$location [llength $group] [$inst getName]]
        incr split_count
    }
    estimate_parasitics -placement
}

proc size_clock_drivers {stage} {
    global block clock_pin_slew clock_sizes
    set db [ord::get_db]
    set drivers [dict create]
    foreach pin [all_registers -clock_pins] {
        if {[clock_pin_slews [list $pin]] <= $clock_pin_slew} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            continue
        }
        set driver ""
        foreach candidate [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set driver $candidate
        }
        if {$driver eq ""} {
            error "no driver for the clock pin [get_full_name $pin]"
        }
        # The database spells bus indices in names with a backslash, which
        # get_full_name leaves out, so the driver is kept as its database
        # instance (run r23 stopped on clkbuf_3_0__f_u_loop_filter.gen_word[7]).
        dict lappend drivers [sta::sta_to_db_inst [$driver instance]] $pin
    }
    dict for {inst pins} $drivers {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set index [lsearch -exact $clock_sizes $master]
        if {$index < 0} {
            puts [format "%s clock slew: %s (%s) drives clock pins at %.3f ns and is no buffer that this step sizes" \
                $stage $name $master [clock_pin_slews $pins]]
            continue
        }
        set before [clock_pin_slews $pins]
        while {[clock_pin_slews $pins] > $clock_pin_slew && $index < [llength $clock_sizes] - 1} {
            incr index
            replace_cell [get_cells [$inst getName]] [lindex $clock_sizes $index]
        }
        puts [format "%s clock slew: %s from %s to %s, %.3f to %.3f ns" $stage $name $master \
            [lindex $clock_sizes $index] $before [clock_pin_slews $pins]]
        if {[clock_pin_slews $pins] > $clock_pin_slew} {
            # the resizer's parasitics must be current before a buffer goes in
            estimate_parasitics -placement
            split_clock_loads $stage $inst
        }
    }
    puts [format "%s clock slew: %d drivers over %.3f ns at slow" $stage [dict size $drivers] $clock_pin_slew]
    # A resized cell leaves the resizer's parasitics stale, and the next
    # insert_buffer then stops with EST-0104.
    if {[dict size $drivers] > 0} {
        estimate_parasitics -placement
    }
}

# core_clk balance
# Each clock gate in the band heads a small tree of its own, and the builder
# balances those trees only coarsely: the band's registers landed 0.63 ns
# apart, the earliest and the latest both behind word queue slot gates. A
# register group on one leaf net that arrives more than 0.45 ns before the
# latest register gets buffers ahead of it, and so does each partition's
# core_clk pin until its registers, counted with the view's internal
# latency, are no earlier.
set balance_window 0.45

proc pins_latency {pins side} {
    sta::worst_slack_cmd max
    set times {}
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
            lappend times [expr {[dict get $corners slow] * 1e9}]
        }
    }
    return [tcl::mathfunc::$side {*}$times]
}

# The view gives the partition's internal tree as its earliest and latest
# clock tree path.
proc view_internal_latency {clock} {
    global partition_master
    set handle [open [file join $::env(BUILD) $partition_master views ${partition_master}_slow.lib]]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$clock\")" $text]
    set arc [string first min_clock_tree_path $text $start]
    if {$start < 0 || $arc < 0 || ![regexp -start $arc {values\("([0-9.]+)"\)} $text -> value]} {
        error "no min_clock_tree_path for $clock in the $partition_master view"
    }
    return $value
}

# The window is measured from the tree as built. The slew splits below put
# a buffer ahead of a few leaf buffers, whose registers then stand about
# 0.2 ns after the rest: in run r23 they lifted the latest register from
# 3.138 to 3.353 ns and the floor above the mean arrival (2.903 against
# 2.853 ns), and 1,527 balance buffers went in where earlier trees took 162
# to 235. Paths into those few later registers are left to hold repair.
set latest 0.0
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set latest [expr {max($latest, [dict get $corners slow] * 1e9)}]
}
size_clock_drivers tree
set floor [expr {$latest - $balance_window}]
set internal [view_internal_latency core_clk]
set buffer_count 0

# Each pass puts one more buffer ahead of every register group and partition
# pin still below the floor, then estimates the new wires.
for {set pass 0} {$pass < 6} {incr pass} {
    set early [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
        if {[dict get $corners slow] * 1e9 < $floor} {
            dict lappend early [$pin net] $pin
        }
    }
    foreach name $partition_names {
        set pin [get_pins $name/core_clk]
        if {[pins_latency [list $pin] min] + $internal < $floor} {
            dict lappend early [$pin net] $pin
        }
    }
    puts [format "core_clk balance pass %d: %d register groups and pins below %.3f ns" $pass [dict size $early] $floor]
    if {[dict size $early] == 0} {
        break
    }
    # A partition's clock pin is a heavy load, which a buf_2 delays by 0.3 ns.
    dict for {net pins} $early {
        set name core_clk_balance_$buffer_count
        set cell sg13g2_buf_2
        if {[get_full_name [[lindex $pins 0] instance]] in $partition_names} {
            set cell sg13g2_buf_8
        }
        insert_buffer -buffer_cell $cell -net $net -load_pins $pins -buffer_name $name -net_name $name
        incr buffer_count
    }
    estimate_parasitics -placement
    size_clock_drivers "balance pass $pass"
}
puts [format "core_clk: latest register %.3f ns, %d balance buffers" $latest $buffer_count]
foreach name $partition_names {
    set arrival [pins_latency [list [get_pins $name/core_clk]] min]
    puts [format "%s/core_clk: %.3f ns at the pin, %.3f ns with %.3f ns inside" $name $arrival [expr {$arrival + $internal}] $internal]
}

report_tree balanced
report_clock_slack tree

# Timing repair
repair_timing -setup -setup_margin 0.05 -repair_tns 100

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
# Hold is repaired here to the margin that global routing repairs to. The
# band is full after the tree (up to 96% of a 250 um stretch in run r23),
# and the 1,236 delay cells that global routing's repair added at 0.1 ns,
# on top of this stage's at 0.05 ns, were legalized up to 744 um from
# their places (HPWL +8%) into routed wiring. Placed here, they are
# legalized before any net is routed.
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin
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
# The new buffers are legalized, the nets repaired on the new places, and
# hold checked again.
global_connect
detailed_placement -max_displacement {1200 400}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin $hold_margin
size_clock_drivers repaired
global_connect
detailed_placement -max_displacement {1200 400}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tree cts
report_clock_slack cts

save_stage 6_1_cts.odb
