source flow/load.tcl
load_stage 4_pdn.odb

global_placement -density $place_density -timing_driven -routability_driven
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage 5_1_global_place.odb
