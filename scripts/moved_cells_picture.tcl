# Picture of the cells that a stage added or moved far
#
# Two sessions: with STEP=list, the database BEFORE is read and each
# instance's master and place written to LIST; with STEP=draw, the database
# AFTER is read, every standard cell that is in LIST with the same master
# and within FAR um of its place there is taken out, with the rows and all
# wiring, and the picture written to PICTURE. What is left are the
# partitions and the cells that the stage added, resized or moved more than
# FAR um.
source flow/load.tcl
source scripts/cells_picture.tcl
read_views
set step $::env(STEP)
if {$step eq "list"} {
    read_db $::env(BEFORE)
} elseif {$step eq "draw"} {
    read_db $::env(AFTER)
} else {
    error "moved_cells_picture: STEP must be list or draw, not $step"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$step eq "list"} {
    set out [open $::env(LIST) w]
    foreach inst [$block getInsts] {
        puts $out [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    close $out
    exit
}

set before [dict create]
set handle [open $::env(LIST)]
foreach line [split [read $handle] "\n"] {
    if {$line ne ""} {
        dict set before [lindex $line 0] [lrange $line 1 end]
    }
}
close $handle
set far [expr {$::env(FAR) * $dbu}]
set kept [dict create added 0 resized 0 moved 0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $before $name]} {
        dict incr kept added
        continue
    }
    lassign [dict get $before $name] master x y
    lassign [$inst getLocation] nx ny
    if {$master ne [[$inst getMaster] getName]} {
        dict incr kept resized
    } elseif {abs($nx - $x) + abs($ny - $y) > $far} {
        dict incr kept moved
    } else {
        odb::dbInst_destroy $inst
    }
}
puts "Cells drawn: [dict get $kept added] added, [dict get $kept resized] resized, [dict get $kept moved] moved over $::env(FAR) um"
save_cells_picture $::env(PICTURE)
