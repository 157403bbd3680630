# Hold-buffer area of one level against 8% of its standard-cell area
#
# Hold repair (repair_timing -hold in the tree, global-route and ECO stages)
# names every buffer it inserts hold<N>, and synthesis never maps to the
# sg13g2_dlygate delay cells, so a cell counts as a hold buffer by either
# mark. Fill cells and blocks are not standard-cell area. The script fails
# over the budget, or when the database holds no standard cells at all.

source flow/load.tcl
read_views
read_db [file join $build_dir $::env(DATABASE)]

set budget_pct 8.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *fill* [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr hold_masters [$master getName]
    }
}

if {$cell_area == 0.0} {
    puts "FAIL no standard cells in $::env(DATABASE)"
    exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%s: %d hold buffers, %.1f um2, %.2f%% of %.1f um2 of standard cells (budget %.0f%%)" \
    $level $hold_count $hold_area $share $cell_area $budget_pct]
puts "$level hold buffer masters: $hold_masters"

# Table row
set table_dir [expr {[info exists ::env(HOLD_TABLE_DIR)] ? $::env(HOLD_TABLE_DIR) : [file join $::env(BUILD) hold_buffers]}]
file mkdir $table_dir
set handle [open [file join $table_dir $level.tcl] w]
puts $handle [list level $level count $hold_count area [format %.1f $hold_area] cell_area [format %.1f $cell_area] \
    share [format %.2f $share] budget [format %.0f $budget_pct] masters $hold_masters database $::env(DATABASE)]
close $handle
if {$share > $budget_pct} {
    puts "FAIL hold buffers over budget"
    exit 1
}
