# Deliberate clock offsets of flow/clock_schedule.tcl, applied by a tree stage

# Call after the tree is built and the constraints are read with the tree's
# arrivals, before legalization. Each group's leaf nets get sg13g2_buf_2
# buffers named offset_<index>_* ahead of the group, one more a pass,
# until the group's mean arrival at the slow corner is within 0.05 ns of the
# level's balanced median plus the offset. The median leaves out every
# scheduled group, so that earlier offsets don't move it.
proc apply_clock_offsets {level {schedule_file flow/clock_schedule.tcl}} {
    source $schedule_file
    set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
    set scheduled {}
    foreach entry $clock_schedule {
        if {[dict get $entry level] eq $level} {
            foreach cell [get_cells [dict get $entry group]] {
                dict set scheduled [get_full_name $cell] 1
            }
        }
    }

    set index -1
    foreach entry $clock_schedule {
        incr index
        if {[dict get $entry level] ne $level} {
            continue
        }
        set clock [dict get $entry clock]
        set offset [dict get $entry offset]
        if {$offset <= 0.0 || $offset > 1.2} {
            error "clock offset $index: $offset ns is outside 0 to 1.2 ns"
        }
        set group [lmap cell [get_cells [dict get $entry group]] {get_full_name $cell}]
        set pins {}
        set balanced {}
        dict for {pin corners} [dict get $arrivals $clock] {
            set time [expr {[dict get $corners slow] * 1e9}]
            if {[get_full_name [$pin instance]] in $group} {
                lappend pins $pin
            } elseif {![dict exists $scheduled [get_full_name [$pin instance]]]} {
                lappend balanced $time
            }
        }
        if {![llength $pins]} {
            error "clock offset $index: no $clock clock pin in [dict get $entry group]"
        }
        set balanced [lsort -real $balanced]
        set target [expr {[lindex $balanced [expr {[llength $balanced] / 2}]] + $offset}]

        set count 0
        for {set pass 0} {1} {incr pass} {
            set times [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
            set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {dict get $times $pin slow}]] / [llength $pins] * 1e9}]
            if {$mean >= $target - 0.05} {
                break
            }
            if {$pass == 8} {
                error [format "clock offset %d: %.3f ns after 8 passes, against %.3f ns" $index $mean $target]
            }
            set nets {}
            foreach pin $pins {
                dict lappend nets [$pin net] $pin
            }
            dict for {net loads} $nets {
                set name offset_${index}_${count}_
                insert_buffer -buffer_cell sg13g2_buf_2 -net $net -load_pins $loads -buffer_name $name -net_name $name
                incr count
            }
            estimate_parasitics -placement
        }
        puts [format "clock offset %d: %s %s, %d buffers, %.3f ns against %.3f ns" \
            $index $clock [dict get $entry group] $count $mean $target]
    }
}
