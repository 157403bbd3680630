source flow/load.tcl
load_stage 5_1_global_place.odb

# Electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Placed timing at the slow corner
estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

proc object_name {object} {
    if {[catch {get_full_name $object} name]} {
        set name [get_name $object]
    }
    return $name
}

foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set wns 0.0
    set tns 0.0
    set ends [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.0]
    foreach end $ends {
        set slack [get_property $end slack]
        set wns [expr {min($wns, $slack)}]
        set tns [expr {$tns + $slack}]
    }
    puts [format "Placed %s: WNS %.3f ns, TNS %.3f ns, %d failing endpoints" $clock $wns $tns [llength $ends]]
    foreach end [find_timing_paths -path_delay max -path_group $clock -group_path_count 5 -endpoint_path_count 1] {
        puts [format "  %.3f ns %s -> %s" [get_property $end slack] \
            [object_name [get_property $end startpoint]] [object_name [get_property $end endpoint]]]
    }
}
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3

save_stage 5_place.odb

# Layout picture
gui::set_display_controls "Instances/StdCells/*" visible true
save_image -resolution 1.5 [file join $build_dir 5_place.png]
