# Hold-buffer area of one level against 8% of its standard-cell area
#
# The resizer names every buffer that hold repair inserts hold<N>, so the
# share is counted on the final database by name. Fill cells and blocks are
# not standard-cell area. The script fails over the budget, or when the
# database holds no standard cells at all.

source flow/load.tcl
read_views
read_db [file join $build_dir $::env(DATABASE)]

set budget_pct 8.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *fill* [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}

if {$cell_area == 0.0} {
    puts "FAIL no standard cells in $::env(DATABASE)"
    exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%s: %d hold buffers, %.1f um2, %.2f%% of %.1f um2 of standard cells (budget %.0f%%)" \
    $level $hold_count $hold_area $share $cell_area $budget_pct]
if {$share > $budget_pct} {
    puts "FAIL hold buffers over budget"
    exit 1
}
