# Picture of the cells left in a scratch copy of a database: the rows and
# all wiring are taken out first, so only the cells and blocks show.
proc save_cells_picture {picture} {
    set block [ord::get_db_block]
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
    save_image -resolution 1.5 $picture
}
