# Picture of an ECO's new cells: a scratch copy of the routed database with
# every other standard cell, the rows and all wiring taken out
source flow/load.tcl
read_views
read_db [file join $build_dir 6_final.odb]
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {![string match $::env(ECO_PREFIX)_* [$inst getName]] && ![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

gui::set_display_controls "Instances/StdCells/*" visible true
save_image -resolution 1.5 $::env(PICTURE)
