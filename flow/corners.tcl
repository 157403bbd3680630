# Slow and fast corners in one session, for the stages that repair hold

proc load_corners {database} {
    global tech_lef cell_lef sram_lef block_views build_dir min_signal_layer max_signal_layer
    define_corners slow fast
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    foreach block $block_views {
        read_lef [file join $::env(BUILD) $block views $block.lef]
    }
    foreach corner {slow fast} {
        foreach file [liberty_files $corner] {
            read_liberty -corner $corner $file
        }
    }
    read_db [file join $build_dir $database]
    read_constraints
    set_parasitics
    set_routing_layers -signal $min_signal_layer-$max_signal_layer
}

# Worst setup and hold slack per clock and corner
proc report_clock_slack {stage} {
    foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
        foreach corner {slow fast} {
            foreach {check delay} {setup max hold min} {
                set wns 0.0
                set tns 0.0
                set ends [find_timing_paths -path_delay $delay -corner $corner -path_group $clock \
                    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.0]
                foreach end $ends {
                    set slack [get_property $end slack]
                    set wns [expr {min($wns, $slack)}]
                    set tns [expr {$tns + $slack}]
                }
                set worst [find_timing_paths -path_delay $delay -corner $corner -path_group $clock]
                set worst_slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
                puts [format "%s %s %s %s: worst %s ns, WNS %.3f ns, TNS %.3f ns, %d failing endpoints" \
                    $stage $clock $corner $check $worst_slack $wns $tns [llength $ends]]
            }
        }
    }
}

# Latest slow-corner clock arrival at one pin
# Arrivals are searched on demand, so this also sees buffers just inserted.
proc slow_latency {pin} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set latest 0.0
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
        if {[lindex $key 1] eq "slow"} {
            set latest [expr {max($latest, $time * 1e9)}]
        }
    }
    return $latest
}
