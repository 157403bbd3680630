# Nets routed again after a change on the routed top, in a new session
#
# The router can't read back its own wires at the top's ports and the
# partitions' pins, which lie off the track grid: in a new session it stops
# with DRT-1010 on the first such wire it meets (run r11). A stage that
# routes any net again on the routed top therefore also routes again every
# net at the ports and at the partitions' pins. No global routing runs, so
# every net keeps its guides, and the nets not named here keep their wires.

proc reroute_add_net {nets_var net} {
    upvar $nets_var nets
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
    }
}

# names: the nets that changed. Returns the count of nets routed again.
proc reroute_nets {names drc_report} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach name $names {
        reroute_add_net nets [$block findNet $name]
    }
    if {[dict size $nets] > 0} {
        foreach bterm [$block getBTerms] {
            reroute_add_net nets [$bterm getNet]
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                foreach iterm [$inst getITerms] {
                    reroute_add_net nets [$iterm getNet]
                }
            }
        }
    }
    foreach name [dict keys $nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    if {[dict size $nets] > 0} {
        detailed_route -output_drc $drc_report -verbose 1
    }
    return [dict size $nets]
}

# Nets on the pins of the named instances
proc instance_nets {inst_names} {
    set block [ord::get_db_block]
    set names {}
    foreach inst_name $inst_names {
        foreach iterm [[$block findInst $inst_name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend names [$net getName]
            }
        }
    }
    return [lsort -unique $names]
}
