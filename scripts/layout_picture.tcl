# Picture of a database as it stands: cells, blocks and wiring
#
# Reads DATABASE and writes PICTURE, for run records of stages that save no
# picture of their own (detailed routing, the ECO).
source flow/load.tcl
read_views
read_db $::env(DATABASE)
gui::set_display_controls "Instances/StdCells/*" visible true
save_image -resolution 1.5 $::env(PICTURE)
