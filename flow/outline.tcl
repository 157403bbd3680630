# Partition outline, band height and strip, solved together

set kit_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
read_lef [file join $kit_dir sg13g2_stdcell lef sg13g2_tech.lef]
read_lef [file join $kit_dir sg13g2_stdcell lef sg13g2_stdcell.lef]
read_lef [file join $kit_dir sg13g2_sram lef RM_IHPSG13_2P_512x32_c2_bm_bist.lef]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Standard-cell area of a synthesized netlist, as placement starts from it:
# the floorplan removes every buffer, synthesis already gives each tied pin
# its own tie cell, and the scan stage swaps each flop for its scan twin.
set scan_masters {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc cell_area {netlist} {
    global db dbu scan_masters
    set area 0.0
    set handle [open $netlist]
    while {[gets $handle line] >= 0} {
        if {![regexp {^\s+(sg13g2_\w+)\s} $line -> name] || [string match sg13g2_buf_* $name]} {
            continue
        }
        if {[dict exists $scan_masters $name]} {
            set name [dict get $scan_masters $name]
        }
        set master [$db findMaster $name]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    close $handle
    return $area
}

source flow/strip.tcl

# Partition core
# Each SRAM sits on an edge of the core, so its halo counts on three sides.
source flow/client_pair.tcl
set partition_cells [cell_area [file join $::env(BUILD) client_pair 1_synth.v]]
set sram [$db findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set keepout [expr {2 * ($sram_width + 2 * $sram_halo) * ($sram_height + $sram_halo)}]
set partition_core_area [expr {$partition_cells / $core_utilization + $keepout}]

# The core's lower edge snaps to the rows, so the margin above and below is
# the core margin rounded up to whole rows.
set site_width 0.48
set row_height 3.78
set margin_x $core_margin
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]

# Band
# The top's rows run the whole width of the strip in the band and the south
# margin, and nowhere else.
source flow/galium_gmp.tcl
set top_cells [cell_area [file join $::env(BUILD) galium_gmp 1_synth.v]]
set row_area [expr {$top_cells / $core_utilization}]

# The top's core stops a row inside the die at the north and south edges,
# so that its outer rails stay in, and those two rows hold no cells.
set edge_rows [expr {2 * $row_height}]

# Strip
# For a strip of width W and height W / 6, the band and the south margin
# take row_area / W of the height and the partition the rest, and the
# partition is (W - 3 channels) / 4 wide. Its core, 4.8 um inside at the
# sides and 7.56 um at the top and bottom, must hold the cells at 52% plus
# the SRAMs with their halos. That core grows with W, so W is found by
# bisection. For example, 406,507 um2 of partition cells need 1,129,645 um2
# of core (347,901 um2 of it kept out), and 834,156 um2 of top cells need
# 1,438,200 um2 of rows at 58%. That gives W = 6,095.4 um and a partition
# core 1,491.7 um wide. The site and row grids then round the partition to
# 1,501.44 x 771.12 um and the strip to 6,095.04 x 1,013.04 um, with a band
# of 221.92 um.
proc partition_core_height {strip_width} {
    global strip_ratio strip_channel partition_count margin_x margin_y row_area edge_rows
    set width [expr {($strip_width - ($partition_count - 1) * $strip_channel) / $partition_count}]
    set height [expr {$strip_width / $strip_ratio - $row_area / $strip_width - $edge_rows}]
    return [list [expr {$width - 2 * $margin_x}] [expr {$height - 2 * $margin_y}]]
}

set low 1000.0
set high 20000.0
while {$high - $low > 0.01} {
    set middle [expr {($low + $high) / 2}]
    lassign [partition_core_height $middle] width height
    if {$width > 0 && $height > 0 && $width * $height >= $partition_core_area} {
        set high $middle
    } else {
        set low $middle
    }
}
lassign [partition_core_height $high] partition_core_width
puts [format "Strip width %.1f um, partition core %.1f um wide" $high $partition_core_width]

set partition_core_width [expr {ceil($partition_core_width / $site_width) * $site_width}]
set partition_core_height [expr {round($partition_core_area / $partition_core_width / $row_height) * $row_height}]
set partition_width [expr {$partition_core_width + 2 * $margin_x}]
set partition_height [expr {$partition_core_height + 2 * $margin_y}]

# The step between partitions is rounded down to the site grid, so that no
# channel grows past its width. The top's height is rounded to whole rows.
set partition_step [expr {floor(($partition_width + $strip_channel) / $site_width) * $site_width}]
set top_width [expr {($partition_count - 1) * $partition_step + $partition_width}]
set band [expr {$row_area / $top_width + $edge_rows - $strip_south_margin}]
set top_height [expr {round(($strip_south_margin + $partition_height + $band) / $row_height) * $row_height}]
set band [expr {$top_height - $strip_south_margin - $partition_height}]

puts [format "Cells: partition %.0f um2, top %.0f um2" $partition_cells $top_cells]
puts [format "Partition: core %.2f x %.2f um, die %.2f x %.2f um" $partition_core_width $partition_core_height $partition_width $partition_height]
puts [format "Top: %.2f x %.2f um, band %.2f um, ratio %.3f" $top_width $top_height $band [expr {$top_width / $top_height}]]

set handle [open [file join $::env(BUILD) outline.tcl] w]
puts $handle "# Written by flow/outline.tcl from both synthesized netlists"
foreach name {partition_cells top_cells margin_x margin_y partition_core_width partition_core_height partition_width partition_height
        partition_step top_width top_height band} {
    puts $handle [format "set solved_%s %.4f" $name [set $name]]
}
close $handle
