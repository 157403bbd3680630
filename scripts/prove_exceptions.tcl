# Crossing exceptions cover paths between clocks only
#
# The constraints bound every path into a synchronizer's first stage and every
# path from a held register to the far clock with set_max_delay, and drop
# their hold checks. Both are written by register name, so this script shows on
# a placed database that no path into a first stage starts on the stage's own
# clock, and that every held register runs on the clock its group assumes. It
# fails when either does not hold.

source flow/load.tcl
read_views
read_db [file join $build_dir $::env(DATABASE)]
read_sdc flow/sdc/$level.func.sdc

set problems 0

proc register_clock {cell} {
    set clock_pin [lindex [get_pins -of_objects $cell -filter "is_clock"] 0]
    if {$clock_pin eq ""} {
        return ""
    }
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] != 1} {
        return ""
    }
    return [get_name [lindex $clocks 0]]
}

proc fail {message} {
    global problems
    incr problems
    if {$problems <= 20} {
        puts "FAIL $message"
    }
}

# Synchronizer first stages
set first_stages [get_cells -of_objects [get_pins *_sync.stage1*/D]]
set checked 0
foreach cell $first_stages {
    set name [get_full_name $cell]
    set own [register_clock $cell]
    if {$own eq ""} {
        fail "$name has no single clock"
        continue
    }
    set paths [find_timing_paths -to [get_pins $name/D] -group_path_count 1000 -endpoint_path_count 1000 -path_delay max]
    if {[llength $paths] == 0} {
        fail "$name/D has no timed path"
    }
    foreach path $paths {
        if {[catch {get_property $path startpoint_clock} start_clock] || $start_clock eq ""} {
            continue
        }
        if {[get_name $start_clock] eq $own} {
            fail "$name is reached from [get_full_name [get_property $path startpoint]] on its own clock $own"
        }
    }
    incr checked
}
puts "synchronizer first stages: $checked checked"

# Held registers
# The constraints bound each group of held registers toward the far clock
# only, so every register of a group must run on the group's own clock.
if {$level eq "client_pair"} {
    set held_groups {core_clk {*.u_freq_xfer.held* *.u_event_slots.entry*} tx_clk {u_counter_xfer.held*}}
} else {
    set held_groups {apb_clk {u_apb_regs.u_request_xfer.held*} core_clk {u_apb_regs.u_response_xfer.held*}}
}
set held_registers {}
set checked 0
foreach {clock patterns} $held_groups {
    foreach cell [get_cells $patterns] {
        # Only registers hold data; a pattern can also match their buffers
        if {[get_pins -quiet -of_objects $cell -filter "is_clock"] eq ""} {
            continue
        }
        lappend held_registers $cell
        set own [register_clock $cell]
        if {$own ne $clock} {
            fail "[get_full_name $cell] runs on '$own', not on $clock as its exception assumes"
        }
        incr checked
    }
}
puts "held registers: $checked checked"

if {[llength $first_stages] == 0 || [llength $held_registers] == 0} {
    fail "a register pattern of the constraints matches nothing"
}
if {$problems > 0} {
    puts "$problems paths within one clock are covered by crossing exceptions"
    exit 1
}
puts "Crossing exceptions cover paths between clocks only"
