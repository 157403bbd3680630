# Delay cells with hold to spare
#
# The tree stage and global routing repair hold on placement and global-route
# estimates, with sg13g2_dlygate4sd3_1 cells of about 0.3 ns each at the fast
# corner. On run r24's extracted wires, 3,314 of the top's 4,084 delay cells
# had at least 0.3 ns of hold slack at fast through them, while the band
# beside the word queues was 95% to 97% full and the ECO's repairs found no
# room there. The resizer's remove_buffers takes none of these cells out
# (run r24), so this step takes them out itself: the loads of the cell's
# output net go over to its input net, and the cell and its output net are
# destroyed.
#
# A cell goes only while the worst hold path through it, at the fast and at
# the slow corner, keeps at least the margin once the cell's own delay on
# that path is taken away. Cells are tried from the most slack down, each
# against the timing left by the cells taken out before it, so cells in
# series are judged together. A cell with no timed hold path through it, or
# whose output drives a port, stays. The wires of the nets that change are
# routed again by the ECO, and its hold repair, which follows, puts a delay
# cell back wherever the new wires need one.

proc delay_cell_hold {inst corner} {
    set pin [get_pins [$inst getName]/X]
    set paths [find_timing_paths -path_delay min -corner $corner -through $pin]
    if {![llength $paths]} {
        return ""
    }
    set path [lindex $paths 0]
    set input ""
    set output ""
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {$name eq "[$inst getName]/A"} {
            set input [get_property $point arrival]
        } elseif {$name eq "[$inst getName]/X"} {
            set output [get_property $point arrival]
        }
    }
    if {$input eq "" || $output eq ""} {
        error "delay cell [$inst getName]: its pins are not on the worst hold path through it"
    }
    return [list [get_property $path slack] [expr {$output - $input}]]
}

set merged_nets {}

proc remove_delay_cell {inst} {
    global merged_nets
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    set in_net [$input getNet]
    set out_net [$output getNet]
    lappend merged_nets [$in_net getName]
    foreach iterm [$out_net getITerms] {
        if {$iterm ne $output} {
            $iterm disconnect
            $iterm connect $in_net
        }
    }
    $input disconnect
    $output disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
}

proc remove_spare_delay_cells {margin list_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set list [open $list_file w]
    puts $list "# cell x_um y_um hold_fast_ns delay_fast_ns hold_slow_ns delay_slow_ns"
    set candidates {}
    set total 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            continue
        }
        incr total
        set out_net [[$inst findITerm X] getNet]
        if {$out_net eq "NULL" || [llength [$out_net getBTerms]] > 0} {
            continue
        }
        # The worst hold slack at the cell's output over both corners; a cell
        # below the margin stays without a path search.
        set slack [get_property [get_pins [$inst getName]/X] slack_min]
        if {$slack eq "INF" || $slack < $margin} {
            continue
        }
        lappend candidates [list [$inst getName] $slack]
    }
    set removed 0
    foreach entry [lsort -real -decreasing -index 1 $candidates] {
        set inst [$block findInst [lindex $entry 0]]
        set keep 0
        set figures {}
        foreach corner {fast slow} {
            set hold [delay_cell_hold $inst $corner]
            if {$hold eq "" || [lindex $hold 0] - [lindex $hold 1] < $margin} {
                set keep 1
                break
            }
            lappend figures {*}$hold
        }
        if {!$keep} {
            lassign [$inst getLocation] x y
            puts $list [format "%s %.2f %.2f %.3f %.3f %.3f %.3f" [$inst getName] \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] {*}$figures]
            remove_delay_cell $inst
            incr removed
        }
    }
    close $list
    puts [format "Delay cells: %d of %d removed, %d with at least the margin at their output and no port" \
        $removed $total [llength $candidates]]
    return $removed
}

# The global router's incremental session routes again only the nets whose
# pins change inside it. Each merged net that still stands gets one load
# taken off and put back, which puts it on that list.
proc mark_merged_nets {} {
    global merged_nets
    set block [ord::get_db_block]
    set count 0
    foreach name [lsort -unique $merged_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
                incr count
                break
            }
        }
    }
    puts "Delay cells: $count merged nets marked for global routing"
}
