# Every exception of both modes covers paths between clocks only, and every
# asynchronous reset enters a domain through a synchronizer of that domain

if {![info exists ::env(BUILD)]} {
    set ::env(BUILD) build
}
source flow/load.tcl

# One session per mode
# Each mode is read in a session of its own, as sign-off reads it, so that
# no clock or exception of one mode leaks into the other.
if {![info exists ::env(MODE)]} {
    set status 0
    foreach mode {func shift} {
        set ::env(MODE) $mode
        set command [list [info nameofexecutable] -no_init -no_splash -exit -threads [thread_count] [info script]]
        set failed [catch {exec {*}$command 2>@1} output]
        regsub {\nchild process exited abnormally$} $output {} output
        # A single puts of the whole output garbles it in OpenROAD
        foreach line [split $output "\n"] {
            puts $line
        }
        if {$failed} {
            set status 1
            if {![regexp -line {^FAIL } $output]} {
                puts "FAIL $level $mode: the session ended without a verdict"
            }
        } elseif {![regexp -line "^$level $mode: .* all between clocks" $output]} {
            set status 1
            puts "FAIL $level $mode: the session printed no summary"
        }
    }
    exit $status
}

set mode $::env(MODE)
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "flow/sdc"}]
read_views
read_db [file join $build_dir $::env(DATABASE)]

# Recording wrappers
# Each command is recorded with its evaluated arguments and its place in the
# SDC, then handed to the real command. OpenSTA parses the command text of
# every frame as a list when it reports a line, so the wrapper's lines must
# stay plain lists.
namespace eval recorded {
    variable calls {}
}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups
                 set_disable_timing set_case_analysis set_input_delay} {
    rename ::$command ::recorded::$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set place [file tail [sta::sdc_filename]]:[sta::sdc_file_line]
        lappend ::recorded::calls [list COMMAND $args $place]
        set real [linsert $args 0 ::recorded::COMMAND]
        uplevel 1 $real
    }]
}

read_sdc [file join $sdc_dir $level.$mode.sdc]

set problems 0
proc fail {message} {
    global problems
    incr problems
    if {$problems <= 20} {
        puts "FAIL $message"
    }
}

proc object_name {object} {
    if {[sta::object_type $object] eq "Clock"} {
        return [get_name $object]
    }
    return [get_full_name $object]
}

proc describe {objects} {
    if {[llength $objects] == 1} {
        return [object_name [lindex $objects 0]]
    }
    set type [string tolower [sta::object_type [lindex $objects 0]]]
    return "[llength $objects] ${type}s"
}

proc register_clocks {cell} {
    set clock_pins [get_pins -quiet -of_objects $cell -filter "is_clock"]
    if {$clock_pins eq ""} {
        return {}
    }
    return [lsort -unique [lmap clock [get_property [lindex $clock_pins 0] clocks] {get_name $clock}]]
}

# Input ports with a clock
set clocked_inputs {}
foreach call $::recorded::calls {
    lassign $call command arguments
    if {$command eq "set_input_delay"} {
        foreach port [lindex $arguments end] {
            lappend clocked_inputs [get_full_name $port]
        }
    }
}

# Exceptions
set value_keys {-from -rise_from -fall_from -through -rise_through -fall_through -to -rise_to -fall_to
                -group -name -comment}
set exception_count 0
set case_count 0
set endpoints {}
set named_ends {}
set reached_ends {}
set asynchronous_ports {}

foreach call $::recorded::calls {
    lassign $call command arguments place
    set heading "$command ($place)"
    if {$command eq "set_input_delay"} {
        continue
    }
    if {$command eq "set_disable_timing"} {
        fail "$heading disables timing arcs, which the proof cannot classify"
        continue
    }

    # Arguments
    set flags {}
    set positional {}
    set froms {}
    set throughs {}
    set tos {}
    set groups {}
    set empty_keys {}
    set strings {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        if {$word in $value_keys} {
            set value [lindex $arguments [incr i]]
            if {$word in {-name -comment}} {
                continue
            }
            if {[llength $value] == 0} {
                lappend empty_keys $word
            }
            foreach object $value {
                if {[catch {sta::object_type $object}]} {
                    lappend strings $object
                }
            }
            switch -glob -- $word {
                *from {lappend froms $word $value}
                *through {lappend throughs $word $value}
                *to {lappend tos $word $value}
                -group {lappend groups $value}
            }
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            lappend flags $word
        } else {
            lappend positional $word
        }
    }
    if {[llength $empty_keys]} {
        fail "$heading matches nothing with [join $empty_keys {, }]"
        continue
    }
    if {[llength $strings]} {
        fail "$heading names [join $strings {, }] by string, which the proof cannot classify"
        continue
    }

    # Case settings
    # A constant is allowed only on an input port without a clock of its own,
    # where it removes no timed path.
    if {$command eq "set_case_analysis"} {
        incr case_count
        foreach object [lindex $positional end] {
            if {[catch {sta::object_type $object} type]} {
                fail "$heading names $object by string, which the proof cannot classify"
                continue
            }
            set name [object_name $object]
            if {$type ne "Port" || [get_property $object direction] ne "input"} {
                fail "$heading sets $name, which is not an input port"
            } elseif {$name in $clocked_inputs} {
                fail "$heading sets $name, which has an input delay"
            }
        }
        puts "$command [lindex $positional 0] [describe [lindex $positional end]] ($place): static control"
        continue
    }
    incr exception_count

    # Clock groups
    if {$command eq "set_clock_groups"} {
        set members {}
        foreach group $groups {
            foreach object $group {
                if {[sta::object_type $object] ne "Clock"} {
                    fail "$heading groups [object_name $object], which is not a clock"
                } elseif {[object_name $object] in $members} {
                    fail "$heading puts [object_name $object] in two groups"
                }
                lappend members [object_name $object]
            }
        }
        puts "$heading: [llength $groups] groups of [llength $members] clocks, between clocks"
        continue
    }

    # Paths are listed as a setup check times them, and as a hold check for a
    # minimum delay or a hold multicycle. A hold false path covers the same
    # starts and ends as the setup paths. A full or setup false path drops the
    # paths it covers from every report, so it cannot be checked here.
    if {$command eq "set_false_path" && "-hold" ni $flags} {
        fail "$heading without -hold hides the paths it covers, so the proof cannot classify it"
        continue
    }
    set side max
    if {$command eq "set_min_delay" || ($command eq "set_multicycle_path" && "-hold" in $flags)} {
        set side min
    }

    # Start items
    # One query for each start object, so that a path from one start cannot
    # hide another's path to the same endpoint.
    set starts {}
    set from_ports {}
    set from_registers {}
    foreach {key objects} $froms {
        foreach object $objects {
            set type [sta::object_type $object]
            if {$type in {Instance Pin}} {
                set cell [expr {$type eq "Pin" ? [get_cells -of_objects $object] : $object}]
                # A pattern can also match a register's tie cells, which start no path
                set clocks [register_clocks $cell]
                if {[llength $clocks] == 0} {
                    continue
                }
                if {[llength $clocks] > 1} {
                    fail "$heading starts from [get_full_name $cell], which runs on [join $clocks { and }] and cannot be classified"
                }
                lappend from_registers $cell
            }
            if {$type eq "Port"} {
                lappend from_ports [object_name $object]
                if {[object_name $object] ni $clocked_inputs} {
                    dict set asynchronous_ports [object_name $object] $place
                }
            }
            lappend starts $key $object
        }
    }
    if {[llength $froms] == 0} {
        foreach clock [all_clocks] {
            lappend starts -from $clock
        }
        foreach port [all_inputs] {
            lappend starts -from $port
        }
    } elseif {[llength $starts] == 0} {
        fail "$heading starts from [describe [lindex $froms 1]], none of them a register"
        continue
    }
    set to_clocks {}
    set to_ports {}
    foreach {key objects} $tos {
        foreach object $objects {
            switch [sta::object_type $object] {
                Clock {lappend to_clocks [object_name $object]}
                Port {lappend to_ports [object_name $object]}
                Pin {lappend named_ends [object_name $object]}
            }
        }
    }
    set through_arguments [concat {*}[lmap {key objects} $throughs {list $key $objects}]]
    set to_arguments [concat {*}[lmap {key objects} $tos {list $key $objects}]]

    # A register bounded toward a clock must not run on that clock
    foreach cell [lsort -unique $from_registers] {
        foreach clock [register_clocks $cell] {
            if {$clock in $to_clocks} {
                fail "$heading starts from [get_full_name $cell], which runs on $clock, the clock it bounds toward"
            }
        }
    }

    # Covered paths
    set between 0
    set from_port 0
    set to_port 0
    set covered {}
    foreach {key start} $starts {
        set paths [find_timing_paths $key $start {*}$through_arguments {*}$to_arguments \
            -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
        if {[llength $paths] == 0 && [llength $froms] > 0 && [sta::object_type $start] ne "Clock"} {
            fail "$heading names [object_name $start], which starts no path that it covers"
        }
        foreach path $paths {
            set startpoint [get_full_name [get_property $path startpoint]]
            set endpoint [get_full_name [get_property $path endpoint]]
            set start_clock [get_property $path startpoint_clock]
            set end_clock [get_property $path endpoint_clock]
            set start_clock [expr {$start_clock in {"" NULL} ? "" : [get_name $start_clock]}]
            set end_clock [expr {$end_clock in {"" NULL} ? "" : [get_name $end_clock]}]
            dict set covered $endpoint 1
            lappend reached_ends $endpoint
            if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
                incr between
            } elseif {$start_clock eq "" && $startpoint in $from_ports} {
                incr from_port
            } elseif {$end_clock eq "" && $endpoint in $to_ports} {
                incr to_port
            } elseif {$start_clock ne "" && $start_clock eq $end_clock} {
                fail "$heading covers $startpoint to $endpoint, both on $start_clock"
            } else {
                fail "$heading covers $startpoint ('$start_clock') to $endpoint ('$end_clock'), which the proof cannot classify"
            }
        }
    }
    set description $command
    foreach flag $flags {
        append description " $flag"
    }
    foreach {key objects} [concat $froms $throughs $tos] {
        append description " $key [describe $objects]"
    }
    if {[dict size $covered] == 0} {
        fail "$description ($place) matches no timed path"
        continue
    }
    lappend endpoints {*}[dict keys $covered]
    set counts {}
    if {[llength $from_registers]} {
        lappend counts "[llength [lsort -unique $from_registers]] registers"
    }
    lappend counts "[dict size $covered] endpoints"
    foreach {count kind} [list $between "between clocks" $from_port "from an asynchronous port" $to_port "to an asynchronous port"] {
        if {$count} {
            lappend counts "$count paths $kind"
        }
    }
    puts "$description ($place): [join $counts {, }]"
}

# Reset domains
# A reset port that an exception takes as asynchronous may reach a register
# in three ways only. In its own domain it reaches both stages of a
# reset_sync (first stage tied high, second stage fed by the first) and the
# registers past that synchronizer's test_mode bypass, which must all run on
# the synchronizer's clock. In another domain it clears only the first stage
# of a foreign_reset_sync, whose second and third stages follow it on the
# same clock, so it asserts there on that clock's edges too. At the top a
# reset may also go to the partition's pin of the same name, which the
# partition's own proof covers. The trace runs through combinational cells
# and stops at every cell with a timing check.

# Checked pins and combinational arcs of a cell
proc cell_arcs {cell} {
    global known_cells
    set name [get_property $cell ref_name]
    if {![dict exists $known_cells $name]} {
        set checks {}
        set through {}
        foreach arcs [[$cell liberty_cell] timing_arc_sets] {
            set from [get_name [$arcs from]]
            set to [get_name [$arcs to]]
            switch -- [$arcs role] {
                setup {dict set checks $to [list data $from]}
                recovery {dict set checks $to [list asynchronous $from]}
                combinational {dict lappend through $from $to}
            }
        }
        dict for {pin check} $checks {
            dict set checks [lindex $check 1] [list clock [lindex $check 1]]
        }
        dict set known_cells $name [list $checks $through]
    }
    return [dict get $known_cells $name]
}
set known_cells {}

proc pin_clocks {cell pin} {
    return [lsort -unique [lmap clock [get_property [$cell find_pin $pin] clocks] {get_name $clock}]]
}

proc data_drivers {cell} {
    set drivers {}
    dict for {port check} [lindex [cell_arcs $cell] 0] {
        if {[lindex $check 0] ne "data"} {
            continue
        }
        set pins [[$cell find_pin $port] connected_pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {[$pin is_driver]} {
                lappend drivers $pin
            }
        }
        $pins finish
    }
    return $drivers
}

# Returns the driver pins passed and the pins reached, each reached pin with
# its kind, its clocks and its cell.
proc fanout {drivers} {
    global block_views
    set passed {}
    set reached {}
    while {[llength $drivers]} {
        set drivers [lassign $drivers driver]
        set driver_name [get_full_name $driver]
        if {[dict exists $passed $driver_name]} {
            continue
        }
        dict set passed $driver_name 1
        set pins [$driver connected_pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {![$pin is_load]} {
                continue
            }
            if {[$pin is_top_level_port]} {
                dict set reached [get_full_name $pin] [list port {} {}]
                continue
            }
            set cell [$pin instance]
            set cell_name [get_full_name $cell]
            set port [$pin port_name]
            if {[get_property $cell ref_name] in $block_views} {
                dict set reached [get_full_name $pin] [list partition {} $cell_name]
                continue
            }
            lassign [cell_arcs $cell] checks through
            if {[dict exists $checks $port]} {
                lassign [dict get $checks $port] kind clock_pin
                dict set reached [get_full_name $pin] [list $kind [pin_clocks $cell $clock_pin] $cell_name]
            } elseif {[dict size $checks] == 0 && [dict exists $through $port]} {
                foreach output [dict get $through $port] {
                    lappend drivers [$cell find_pin $output]
                }
            } elseif {[dict size $checks] || [llength [get_pins -quiet -of_objects $cell -filter "direction == output"]]} {
                dict set reached [get_full_name $pin] [list unknown {} $cell_name]
            }
        }
        $pins finish
    }
    return [list $passed $reached]
}

set reset_clocks {core_rst_n core_clk tx_rst_n tx_clk apb_rst_n apb_clk}
set clock_names [lmap clock [all_clocks] {get_name $clock}]
foreach {reset clock} $reset_clocks {
    if {$clock ni $clock_names} {
        continue
    }
    if {[get_ports -quiet $reset] eq ""} {
        fail "$reset, the reset of $clock, is not a port of $level"
    } elseif {![dict exists $asynchronous_ports $reset]} {
        fail "$reset, the reset of $clock, is taken as asynchronous by no exception of $mode"
    }
}

set test_port [get_ports -quiet test_mode]
set test_cone [expr {$test_port eq "" ? {} : [lindex [fanout [sta::get_port_pin $test_port]] 0]}]
set reset_count 0
dict for {reset place} $asynchronous_ports {
    if {![dict exists $reset_clocks $reset]} {
        fail "$reset is taken as asynchronous ($place) but is no reset of a known clock"
        continue
    }
    set own_clock [dict get $reset_clocks $reset]
    incr reset_count
    lassign [fanout [sta::get_port_pin [get_ports $reset]]] passed reached
    if {[dict size $reached] == 0} {
        fail "$reset reaches no register"
        continue
    }

    # Synchronizers
    set synchronizers {}
    set stage_pins {}
    dict for {pin end} $reached {
        lassign $end kind clocks cell_name
        if {$kind ne "asynchronous" || ![regexp {^(.+)\.stage1_reg$} $cell_name -> prefix]} {
            continue
        }
        set tied 0
        foreach driver [data_drivers [sta::find_instance $cell_name]] {
            set driver_port [$driver liberty_port]
            if {$driver_port ne "NULL" && [$driver_port function] eq "1"} {
                set tied 1
            }
        }
        if {!$tied} {
            continue
        }
        set second [sta::find_instance $prefix.stage2_reg]
        set fed 0
        if {$second ne "NULL"} {
            foreach driver [data_drivers $second] {
                if {[get_full_name [$driver instance]] eq $cell_name} {
                    set fed 1
                }
            }
        }
        if {!$fed} {
            fail "$reset reaches $cell_name, a first stage tied high without a second stage fed by it"
            continue
        }
        set second_clocks {}
        foreach second_pin [get_pins -of_objects $second -filter "direction == input"] {
            set second_name [get_full_name $second_pin]
            if {[dict exists $reached $second_name] && [lindex [dict get $reached $second_name] 0] eq "asynchronous"} {
                lappend stage_pins $second_name
                set second_clocks [lindex [dict get $reached $second_name] 1]
            }
        }
        lappend stage_pins $pin
        set last $second

        # Another domain's reset clears the first stage alone. The third stage
        # takes the name of the net it drives, so it is found as the one
        # register whose D pin the second stage feeds. A scan chain may add
        # a scan data load.
        if {$second_clocks eq ""} {
            set thirds {}
            dict for {load end} [lindex [fanout [get_pins -of_objects $second -filter "direction == output"]] 1] {
                if {[file tail $load] eq "D" && [lindex $end 0] eq "data"} {
                    lappend thirds [lindex $end 2]
                }
            }
            if {[llength $thirds] != 1} {
                fail "$reset reaches $cell_name but neither the reset pin of $prefix.stage2_reg nor one third stage fed by it"
                continue
            }
            set third [sta::find_instance [lindex $thirds 0]]
            set second_clocks [lsort -unique [concat [register_clocks $second] [register_clocks $third]]]
            set last $third
        }
        if {[llength $clocks] != 1 || $clocks ne $second_clocks} {
            fail "$prefix runs its stages on [join [lsort -unique [concat $clocks $second_clocks]] { and }], not on one clock"
        }
        set clock [lindex $second_clocks 0]
        if {$last eq $second && $clock ne $own_clock} {
            fail "$reset clears both stages of $prefix on $clock, so it asserts there at any time"
        }
        set outputs [get_pins -of_objects $last -filter "direction == output"]
        dict set synchronizers $prefix [list $clock {*}[fanout $outputs]]
    }

    # Registers past the bypasses
    set counts {}
    set strays {}
    set partitions 0
    dict for {pin end} $reached {
        lassign $end kind clocks cell_name
        if {$pin in $stage_pins} {
            continue
        }
        switch $kind {
            partition {
                if {[file tail $pin] ne $reset} {
                    fail "$reset reaches $pin, a partition pin of another name"
                }
                incr partitions
                continue
            }
            port {
                fail "$reset reaches the output port $pin"
                continue
            }
            clock {
                fail "$reset reaches the clock pin $pin"
                continue
            }
            unknown {
                fail "$reset reaches $pin, which has no timing check, so the proof cannot classify it"
                continue
            }
        }
        set on [expr {[llength $clocks] ? [join $clocks { and }] : "no clock"}]
        set through {}
        dict for {prefix synchronizer} $synchronizers {
            lassign $synchronizer clock region_passed region_reached
            if {[dict exists $region_reached $pin]} {
                lappend through $prefix
                if {$clocks ne $clock} {
                    dict lappend strays "$kind|$on past $prefix, a synchronizer on $clock" $pin
                }
            }
        }
        if {[llength $through] == 0} {
            dict lappend strays "$kind|$on past no reset synchronizer" $pin
            continue
        }
        dict incr counts $kind
    }
    dict for {stray pins} $strays {
        lassign [split $stray |] kind where
        if {[llength $pins] == 1} {
            fail "$reset reaches the $kind pin [lindex $pins 0] on $where"
        } else {
            fail "$reset reaches [llength $pins] $kind pins on $where, such as [lindex $pins 0]"
        }
    }

    # Bypass gates
    # Where the reset joins a synchronizer's output, test_mode must drive the
    # gate too, so that the reset passes only while the bypass is selected.
    dict for {prefix synchronizer} $synchronizers {
        lassign $synchronizer clock region_passed region_reached
        if {[dict size $region_reached] == 0} {
            fail "$prefix drives no register, so its domain cannot be confirmed"
        }
        foreach driver [dict keys $region_passed] {
            if {[dict exists $passed $driver] && ![dict exists $test_cone $driver]} {
                fail "$reset joins the output of $prefix at $driver without test_mode"
                break
            }
        }
    }

    set described {}
    dict for {prefix synchronizer} $synchronizers {
        dict lappend described [lindex $synchronizer 0] $prefix
    }
    if {![dict exists $described $own_clock] && [dict size $synchronizers] + [dict size $counts] > 0} {
        fail "$reset reaches registers but no synchronizer on $own_clock"
    }
    set parts {}
    foreach clock [concat $own_clock [lsort [dict keys [dict remove $described $own_clock]]]] {
        if {[dict exists $described $clock]} {
            lappend parts "[join [lsort [dict get $described $clock]] {, }] on $clock"
        }
    }
    set counts [dict merge {asynchronous 0 data 0} $counts]
    set items {}
    if {[llength $parts]} {
        lappend items "synchronizers [join $parts { and }]" "[llength $stage_pins] stage reset pins"
    }
    if {$partitions} {
        lappend items "$partitions partition pins"
    }
    lappend items "[dict get $counts asynchronous] asynchronous and [dict get $counts data] data pins past the bypasses"
    puts "reset $reset ($own_clock): [join $items {, }]"
}

# Named endpoints
# Every pin that an exception names as an endpoint, such as a synchronizer's
# first stage, must be reached by at least one path that an exception covers.
set reached_ends [lsort -unique $reached_ends]
foreach pin [lsort -unique $named_ends] {
    if {[lsearch -exact -sorted $reached_ends $pin] < 0} {
        fail "$pin is named by an exception of $mode but no covered path reaches it"
    }
}

set endpoint_count [llength [lsort -unique $endpoints]]
if {$exception_count == 0} {
    fail "$sdc_dir/$level.$mode.sdc holds no path exception"
}
if {$problems > 0} {
    puts "$level $mode: $exception_count exceptions, $case_count case settings and $reset_count resets, $problems FAIL"
    exit 1
}
puts "$level $mode: $exception_count exceptions, $case_count case settings and $reset_count resets, $endpoint_count endpoints, all between clocks or from asynchronous ports"
