# Flat timing across the hierarchy: the top's netlist with each partition's
# netlist in place of its timing view, each level's own extracted SPEF at
# the corner's scale, one mode and one corner a session. Fails on any negative slack, on a flat clock
# insertion over the balanced tree's 3.4 ns, or on a spread over 0.6 ns.

set tree_limit 3.4
set skew_limit 0.6
source scripts/flat_load.tcl

# Slack
set failures 0
foreach {check side} {setup max hold min} {
    set slack [expr {[sta::worst_slack_cmd $side] * 1e9}]
    puts [format "%s %s %s: worst slack %.3f ns" $mode $corner $check $slack]
    if {$slack < 0} {
        report_checks -path_delay $side -group_path_count 3 -digits 3
        incr failures
    }
}

# Insertion and spread
# Every register and SRAM clock pin counts, in the top and in each partition,
# from the block's clock pin.
dict for {clock pins} [::clock_arrival::latencies] {
    set values {}
    dict for {pin corners} $pins {
        dict for {name time} $corners {
            lappend values [expr {$time * 1e9}]
        }
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set spread [expr {$high - $low}]
    puts [format "%s %s %s: %d clock pins, insertion %.3f to %.3f ns, spread %.3f ns" \
        $mode $corner $clock [llength $values] $low $high $spread]
    if {$mode eq "func" && ($high > $tree_limit || $spread > $skew_limit)} {
        puts [format "FAIL %s: limits %.1f ns insertion, %.1f ns spread" $clock $tree_limit $skew_limit]
        incr failures
    }
}

if {$failures} {
    puts "FAIL flat timing $mode $corner: $failures checks missed"
    exit 1
}
puts "PASS flat timing $mode $corner"
exit 0
