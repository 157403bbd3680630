# Picture of an ECO's new cells: a scratch copy of the routed database with
# every other standard cell, the rows and all wiring taken out
source flow/load.tcl
source scripts/cells_picture.tcl
read_views
read_db [file join $build_dir 6_final.odb]
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {![string match $::env(ECO_PREFIX)_* [$inst getName]] && ![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
save_cells_picture $::env(PICTURE)
