# Nets that cross each cut between partitions, by the units of the registers
# that drive and receive them, traced through buffers and logic
source flow/load.tcl
read_views
read_db [file join $build_dir $::env(DATABASE)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cuts
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock]} {set inst} else continue}]]
if {[llength $partitions] < 2} {
    error "no cuts: [llength $partitions] partitions in $::env(DATABASE)"
}
set cuts {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    lappend cuts [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
}

# Units
# Flattening keeps a register's hierarchical name but not a gate's, so a net
# is named by the registers, ports and partitions at the ends of its cone.
proc unit_of {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
        return $name
    }
    if {[regexp {^(gen_queue\[\d\])} $name -> unit] || [regexp {^(u_[a-z_]+)\.} $name -> unit]} {
        return $unit
    }
    return pipeline
}

proc cone_units {net direction} {
    set seen [dict create]
    set units [dict create]
    set pending [list $net]
    while {[llength $pending] && [dict size $seen] < 400} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        if {[llength [$net getBTerms]]} {
            dict set units port 1
        }
        foreach iterm [$net getITerms] {
            if {($direction eq "back") != [$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
                dict set units [unit_of $inst] 1
                continue
            }
            foreach other [$inst getITerms] {
                if {($direction eq "back" ? [$other isInputSignal] : [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
                    lappend pending [$other getNet]
                }
            }
        }
    }
    return [join [lsort [dict keys $units]] +]
}

# Count
set totals [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set xs {}
    foreach iterm [$net getITerms] {
        lappend xs [lindex [$iterm getAvgXY] 1]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        continue
    }
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    set key ""
    for {set index 0} {$index < [llength $cuts]} {incr index} {
        set cut [lindex $cuts $index]
        if {$low < $cut && $high > $cut} {
            if {$key eq ""} {
                set key "[cone_units $net back] -> [cone_units $net forward]"
            }
            dict incr counts($index) $key
            dict incr totals $index
        }
    }
}

for {set index 0} {$index < [llength $cuts]} {incr index} {
    puts [format "cut %d at %.0f um: %d nets" $index [expr {double([lindex $cuts $index]) / $dbu}] [dict get $totals $index]]
    foreach {key count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $counts($index)] 0 29] {
        puts [format "  %5d  %s" $count $key]
    }
}
