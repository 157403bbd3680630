# Picture of the delay cells that the top's ECO took out
#
# Reads DATABASE (the routed database that the ECO starts from) and LIST (the
# ECO's 6_4_delay_cells_removed.txt), takes out every standard cell that is
# not in LIST, with the rows and all wiring, and writes PICTURE. What is left
# are the partitions and the delay cells that the ECO took out, where they
# stood. A name in LIST that the database lacks stops the script.
source flow/load.tcl
source scripts/cells_picture.tcl
read_views
read_db $::env(DATABASE)
set block [ord::get_db_block]

set removed [dict create]
set handle [open $::env(LIST)]
foreach line [split [read $handle] "\n"] {
    if {$line ne "" && ![string match "#*" $line]} {
        set name [lindex $line 0]
        if {[$block findInst $name] eq "NULL"} {
            error "removed_cells_picture: $name is not in $::env(DATABASE)"
        }
        dict set removed $name 1
    }
}
close $handle
if {[dict size $removed] == 0} {
    error "removed_cells_picture: $::env(LIST) lists no cell"
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $removed [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
puts "Removed delay cells drawn: [dict size $removed]"
save_cells_picture $::env(PICTURE)
