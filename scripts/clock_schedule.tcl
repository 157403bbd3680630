# Clock schedule confirmed by flat timing, one mode and corner a session

source scripts/flat_load.tcl
source [expr {[info exists ::env(SCHEDULE)] ? $::env(SCHEDULE) : "flow/clock_schedule.tcl"}]
set output_dir [expr {[info exists ::env(SCHEDULE_DIR)] ? $::env(SCHEDULE_DIR) : [file join $build schedule]}]
file mkdir $output_dir
set results [open [file join $output_dir $mode.$corner.tcl] w]

set offset_limit 1.2
set tree_limit 3.4
set insertion_limit 4.6
set skew_limit 0.6

# The offset stage stops within 0.05 ns of its target, the pins of one
# routed leaf net arrive within about 0.02 ns of each other, and the rest
# covers the drift of the routed stages.
set tolerance 0.1

set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc record {kind values} {
    global results
    puts $results [list $kind $values]
}

# Cells of a level by pattern, flat; a pattern that matches nothing fails.
proc level_cells {level patterns} {
    global partitions
    set cells {}
    foreach pattern $patterns {
        if {$level eq "client_pair"} {
            set pattern [lmap name $partitions {string cat $name / $pattern}]
        }
        set found [get_cells -quiet $pattern]
        if {![llength $found]} {
            fail "$level pattern $pattern matches nothing"
        }
        lappend cells {*}$found
    }
    return $cells
}

# Functional data inputs: no clock, scan or reset pin ends a class's paths.
proc data_pins {cells} {
    set pins {}
    foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
        if {![string match -nocase {*CLK} [get_property $pin lib_pin_name]]
                && [get_property $pin lib_pin_name] ni {SCD SCE RESET_B SET_B}} {
            lappend pins $pin
        }
    }
    return $pins
}

# Worst path of one kind and its slack, or none
proc worst_path {side args} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side {*}$args] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

# A path end lives only until the next search, so its names are kept instead.
proc path_record {end} {
    if {$end eq ""} {
        return {slack none}
    }
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    return [list slack [format %.3f [get_property $end slack]] \
        from [get_full_name $start] to [get_full_name $finish] \
        from_cell [get_full_name [$start instance]] to_cell [get_full_name [$finish instance]]]
}

# Setup and hold of a path class, from and to pins or cells, or from or to
# anywhere. A missing class fails in func. In shift the SRAMs are disabled,
# so paths into them are gone.
proc class_slack {name from to} {
    global mode
    set found {}
    set options {}
    foreach {option objects} [list -from $from -to $to] {
        if {$objects ne "any"} {
            lappend options $option $objects
        }
    }
    foreach {check side} {setup max hold min} {
        set end {}
        if {[llength $from] && [llength $to]} {
            set end [worst_path $side {*}$options]
        }
        if {$end eq "" && $mode eq "func"} {
            fail "$name: no $check path"
        } elseif {$end ne "" && [get_property $end slack] < 0} {
            fail [format "%s: %s slack %.3f ns" $name $check [get_property $end slack]]
        }
        dict set found $check [path_record $end]
        puts "$mode $::corner $name: $check worst slack [dict get $found $check slack]"
    }
    return $found
}

# Clock pins
set arrivals [::clock_arrival::latencies]

# Schedule groups
set index -1
set offset_pins {}
set entries {}
foreach entry $clock_schedule {
    incr index
    set level [dict get $entry level]
    set clock [dict get $entry clock]
    set offset [dict get $entry offset]
    if {$offset <= 0.0 || $offset > $offset_limit} {
        fail [format "offset %d: %.3f ns is outside 0 to %.1f ns" $index $offset $offset_limit]
    }
    set group {}
    foreach cell [level_cells $level [dict get $entry group]] {
        dict set group [get_full_name $cell] 1
    }
    set pins {}
    if {[dict exists $arrivals $clock]} {
        dict for {pin corners} [dict get $arrivals $clock] {
            if {[dict exists $group [get_full_name [$pin instance]]]} {
                lappend pins $pin
                dict set offset_pins $pin 1
            }
        }
    }
    if {![llength $pins]} {
        fail "offset $index: no $clock clock pin in [dict get $entry group]"
    }
    lappend entries [list $index $entry $group $pins]
}

# Domains
# The balanced tree is every clock pin outside the scheduled groups, and its
# median is the reference for an offset. The limits hold in func only: shift
# runs the same tree at 25 MHz, where skew costs only hold, which the slack
# below covers.
set medians {}
dict for {clock pins} $arrivals {
    set all {}
    set balanced {}
    dict for {pin corners} $pins {
        set time [expr {[lindex [dict values $corners] 0] * 1e9}]
        lappend all $time
        if {![dict exists $offset_pins $pin]} {
            lappend balanced $time
        }
    }
    set balanced [lsort -real $balanced]
    set median [lindex $balanced [expr {[llength $balanced] / 2}]]
    dict set medians $clock $median
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    set tree [lindex $balanced end]
    set spread [expr {$tree - [lindex $balanced 0]}]
    puts [format "%s %s %s: %d clock pins, insertion %.3f to %.3f ns, balanced median %.3f ns, balanced tree %.3f ns, spread %.3f ns" \
        $mode $corner $clock [llength $all] $low $high $median $tree $spread]
    record domain [list clock $clock pins [llength $all] insertion_min [format %.3f $low] insertion_max [format %.3f $high] \
        median [format %.3f $median] tree [format %.3f $tree] spread [format %.3f $spread]]
    if {$mode eq "func"} {
        if {$high > $insertion_limit} {
            fail [format "%s insertion %.3f ns over %.1f ns" $clock $high $insertion_limit]
        }
        if {$tree > $tree_limit} {
            fail [format "%s balanced tree %.3f ns over %.1f ns" $clock $tree $tree_limit]
        }
        if {$spread > $skew_limit} {
            fail [format "%s unscheduled spread %.3f ns over %.1f ns" $clock $spread $skew_limit]
        }
    }
}

# Offsets
# Without its offset a path's slack is estimated from the worst path alone:
# a late capture clock gave setup the offset and took it from hold, a late
# launch clock the reverse.
foreach item $entries {
    lassign $item index entry group pins
    set clock [dict get $entry clock]
    set offset [dict get $entry offset]
    set measured 0.0
    if {[llength $pins] && [dict exists $medians $clock]} {
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [lindex [dict values [dict get $arrivals $clock $pin]] 0] * 1e9}]
        }
        set measured [expr {$sum / [llength $pins] - [dict get $medians $clock]}]
    }
    puts [format "%s %s offset %d: %s %s, scheduled %.3f ns, measured %.3f ns" \
        $mode $corner $index $clock [dict get $entry group] $offset $measured]
    if {abs($measured - $offset) > $tolerance} {
        fail [format "offset %d: measured %.3f ns against %.3f ns scheduled (tolerance %.1f ns)" \
            $index $measured $offset $tolerance]
    }
    if {$measured > $offset_limit} {
        fail [format "offset %d: measured %.3f ns over %.1f ns" $index $measured $offset_limit]
    }

    set level [dict get $entry level]
    set paths [class_slack "offset $index" [level_cells $level [dict get $entry from]] \
        [data_pins [level_cells $level [dict get $entry to]]]]
    set values [list index $index clock $clock group [dict get $entry group] level $level \
        scheduled $offset measured [format %.3f $measured] reason [dict get $entry reason]]
    foreach {check sign} {setup 1 hold -1} {
        set path [dict get $paths $check]
        dict set values $check $path
        if {[dict get $path slack] eq "none"} {
            continue
        }
        set late 0
        if {[dict exists $group [dict get $path to_cell]]} {
            incr late
        }
        if {[dict exists $group [dict get $path from_cell]]} {
            incr late -1
        }
        set without [expr {[dict get $path slack] - $sign * $late * $measured}]
        dict set values ${check}_without [format %.3f $without]
        puts [format "%s %s offset %d: %s slack without the offset %.3f ns (estimate)" $mode $corner $index $check $without]
    }
    record offset $values
}

# SRAM ports
# Each port's inputs are the ends of paths into the macro, and its clock
# starts the paths out of it.
set srams [get_cells -quiet -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist" \
    [lmap name $partitions {string cat $name /*}]]
if {![llength $srams]} {
    fail "no SRAM in the partitions"
}
foreach {port clock} {A core_clk B tx_clk} {
    set inputs {}
    set clocks {}
    foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        if {[string match ${port}_*CLK $name]} {
            lappend clocks $pin
        } elseif {[string match ${port}_* $name]} {
            lappend inputs $pin
        }
    }
    foreach {direction from to} [list in any $inputs out $clocks any] {
        set name "SRAM $port $direction"
        set paths [class_slack $name $from $to]
        record class [list name $name clock $clock level client_pair count [llength $srams] \
            setup [dict get $paths setup] hold [dict get $paths hold]]
    }
}

# One-cycle loops
# The context loop holds each client's term and the bypass for a
# back-to-back beat, the disparity runs through both symbols of a pair, and
# the accumulator's carry paces the read decision and the read address. The
# read side's write-count synchronizer is left out.
set loops {
    {context loop} galium_gmp core_clk {u_sigma_delta.gen_client*.client_term*_reg u_sigma_delta.bypass*_reg
        u_sigma_delta.stage_term*_reg u_sigma_delta.stage_same_reg}
    {running disparity} client_pair tx_clk {*.u_enc_8b10b.disparity_reg}
    {phase and read decision} client_pair tx_clk {*.u_phase_accum.accumulator*_reg *.u_reader.lead_valid_reg
        *.u_buffer_read.state*_reg *.u_buffer_read.pair_index*_reg *.u_buffer_read.block*_reg
        *.u_buffer_read.flag_ready_reg *.u_buffer_read.hunt_wait_reg *.u_buffer_read.issue_word2_reg
        *.u_buffer_read.base*_reg *.u_buffer_read.read_count*_reg *.u_lane.b_addr*_reg *.u_lane.b_men_reg}
}
foreach {name level clock patterns} $loops {
    set cells [level_cells $level $patterns]
    set paths [class_slack $name $cells [data_pins $cells]]
    record class [list name $name clock $clock level $level count [llength $cells] \
        setup [dict get $paths setup] hold [dict get $paths hold]]
}

record result [expr {$failures ? "FAIL" : "PASS"}]
close $results
if {$failures} {
    puts "FAIL clock schedule $mode $corner: $failures checks missed"
    exit 1
}
puts "PASS clock schedule $mode $corner"
exit 0
