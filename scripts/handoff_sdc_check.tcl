# Read-back of one hand-off SDC with its level's netlist from the hand-off

set level $::env(LEVEL)
set sdc $::env(SDC)
set folder [file dirname $sdc]
set failures 0

# Stand-alone text
set handle [open $sdc]
set text [read $handle]
close $handle
set number 0
foreach line [split $text \n] {
    incr number
    if {[regexp {^\s*source\s} $line] || [string match */opt/* $line]} {
        puts "FAIL $sdc:$number: $line"
        incr failures
    }
}

# Netlist
set kit_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
read_liberty [file join $kit_dir sg13g2_stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty [file join $kit_dir sg13g2_sram lib RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
source flow/$level.tcl
foreach block $block_views {
    read_liberty [file join $folder .. $block ${block}_slow.lib]
}
read_verilog [file join $folder $level.v]
link_design $level

# Constraints read back and written again must come out the same. Every
# warning counts, because a name that matches nothing only warns.
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set warnings [sta::redirect_string_end]
if {$status} {
    puts "FAIL $sdc: $message"
    incr failures
}
foreach line [split [string trim $warnings] \n] {
    if {$line ne ""} {
        puts "FAIL $sdc: $line"
        incr failures
    }
}
set again [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] handoff_[pid].sdc]
write_sdc -no_timestamp $again
set handle [open $again]
set text_again [read $handle]
close $handle
file delete $again
if {$text_again ne $text} {
    puts "FAIL $sdc reads back to different constraints"
    incr failures
}

if {$failures} {
    puts "FAIL hand-off SDC $level: $failures problems"
    exit 1
}
puts [format "PASS hand-off SDC %s: %d lines, %d clocks" $sdc [llength [split [string trim $text] \n]] [llength [all_clocks]]]
exit 0
