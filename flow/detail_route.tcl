source flow/load.tcl
source flow/corners.tcl
load_corners 6_2_global_route.odb

set drc_report [file join $build_dir 6_3_route_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1

# Antennas
# The router can leave a net longer on one layer than global routing planned.
# Those nets get a diode, and the router finishes their wires.
set round 0
while {[check_antennas] && $round < 2} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $drc_report -verbose 1
    incr round
}
check_antennas -report_file [file join $build_dir 6_3_antenna.rpt]

save_stage 6_3_route.odb
