source flow/load.tcl

read_views
read_verilog [file join $build_dir 1_synth.v]
link_design $design
read_constraints
set_parasitics

# Netlist clean-up
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]
remove_buffers

# Outline
# The strip is solved with the partition's size from both netlists. A
# partition view of another size would break the strip, so it stops here.
source [file join $::env(BUILD) outline.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
if {abs($partition_width - $solved_partition_width) > 0.01 || abs($partition_height - $solved_partition_height) > 0.01} {
    error [format "the partition's view is %.2f x %.2f um, the solved outline %.2f x %.2f um" \
        $partition_width $partition_height $solved_partition_width $solved_partition_height]
}
set width $solved_top_width
set height $solved_top_height
puts [format "Outline: die %.2f x %.2f um, band %.2f um, ratio %.3f" $width $height $solved_band [expr {$width / $height}]]

# The core stops one track short of the north and south edges, so that the
# outer Metal1 rails stay inside the die.
set track 0.42
initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] -core_area [list 0 $track $width [expr {$height - $track}]]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Partitions
# West to east along the south margin, the channels between them kept plain
# by the halo that cuts the rows
set x 0.0
foreach name $partition_names {
    place_macro -macro_name $name -orientation R0 -location [list $x $strip_south_margin]
    [$block findInst $name] setPlacementStatus FIRM
    set x [expr {$x + $solved_partition_step}]
}
cut_rows -halo_width_x [expr {$strip_channel / 2}] -halo_width_y 0

# South margin
# The margin holds the tx_clk trunk and the client output buffers. Logic
# that the placer spread into it lay 750 um from the rest of its cone, with
# its wires running round a partition, so a soft blockage keeps the placer
# out and leaves the rows to the tree and the repairs.
set margin [odb::dbBlockage_create $block 0 0 [expr {round($width * $dbu)}] [expr {round($strip_south_margin * $dbu)}]]
$margin setSoft

set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Pins
# Each client's outputs sit right under its own client pins on the partition,
# and each partition's scan ports right above its own.
proc partition_span {name pattern} {
    global block dbu
    set inst [$block findInst $name]
    lassign [$inst getOrigin] origin
    set low {}
    set high {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {![string match $pattern [$mterm getName]]} {
            continue
        }
        set box [$mterm getBBox]
        set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
        set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
    }
    return [list [expr {double($origin + $low) / $dbu}] [expr {double($origin + $high) / $dbu}]]
}

proc edge_region {edge span} {
    lassign $span low high
    return "$edge:$low-$high"
}

for {set client 0} {$client < 8} {incr client} {
    set name [lindex $partition_names [expr {$client / 2}]]
    set lane [expr {$client % 2}]
    set pins {}
    foreach {bus bus_width} {client_data 20 client_pi 16 client_valid 1} {
        for {set bit [expr {$client * $bus_width}]} {$bit < ($client + 1) * $bus_width} {incr bit} {
            lappend pins "$bus\[$bit\]"
        }
    }
    lassign [partition_span $name "client_*"] low high
    set middle [expr {($low + $high) / 2}]
    set span [expr {$lane == 0 ? [list $low $middle] : [list $middle $high]}]
    set_io_pin_constraint -region [edge_region bottom $span] -pin_names $pins -group -order
}

for {set index 0} {$index < [llength $partition_names]} {incr index} {
    set pins {}
    for {set bit [expr {5 * $index}]} {$bit < 5 * $index + 5} {incr bit} {
        lappend pins "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    lassign [partition_span [lindex $partition_names $index] scan_*] low high
    set span [list [expr {$low - 20}] [expr {$high + 20}]]
    set_io_pin_constraint -region [edge_region top $span] -pin_names $pins -group -order
}

# The top's core_clk chains come out at the centre with the ODU pins, and its
# apb_clk chain at the west end, where the APB slave is.
set centre [expr {$width / 2}]
set odu_pins [concat core_clk core_rst_n scan_en test_mode [lmap port [get_ports odu_*] {get_full_name $port}]]
for {set bit 20} {$bit < 29} {incr bit} {
    lappend odu_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set_io_pin_constraint -region [edge_region top [list [expr {$centre - 300}] [expr {$centre + 300}]]] -pin_names $odu_pins
set_io_pin_constraint -region [edge_region top {0 40}] -pin_names {scan_in[29] scan_out[29]}
set_io_pin_constraint -region [edge_region bottom [list [expr {$centre - $strip_channel / 2}] [expr {$centre + $strip_channel / 2}]]] \
    -pin_names {tx_clk tx_rst_n}

# The APB pins stay on the band's stretch of the west edge. Below it they lay
# beside partition 0, and their wires ran up its 4.8 um margin, where eight
# of them overflowed the vertical tracks.
set band_bottom [expr {$strip_south_margin + $solved_partition_height}]
set_io_pin_constraint -region [edge_region left [list $band_bottom $height]] -pin_names [lmap port [get_ports apb_*] {get_full_name $port}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

report_design_area
save_stage 2_floorplan.odb
