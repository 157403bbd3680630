source flow/load.tcl

read_views
read_verilog [file join $build_dir 1_synth.v]
link_design $design
read_constraints
set_parasitics

# Netlist clean-up
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# ABC's buffers go now: repair_design buffers the placed netlist instead.
remove_buffers

# Outline
# The partition's size is solved with the top's strip from both netlists.
source [file join $::env(BUILD) outline.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set srams [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set inst
}]
set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_db getHeight]) / $dbu}]
set site_width 0.48
set core_width $solved_partition_core_width
set core_height $solved_partition_core_height

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $solved_partition_width $solved_partition_height] \
    -core_area [list $solved_margin_x $solved_margin_y [expr {$solved_margin_x + $core_width}] [expr {$solved_margin_y + $core_height}]]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# SRAMs
# Client 0's SRAM is at the north edge with its pins facing down, and client
# 1's is mirrored at the south edge, so both pin rows face the middle band.
set client_srams {}
foreach client {0 1} {
    set found {}
    foreach inst $srams {
        if {[regexp "^client\\\\?\\\[$client\\\\?\\\]\\." [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "client $client: expected one $sram_master, found [llength $found]"
    }
    lappend client_srams [lindex $found 0]
}
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set sram_x [expr {$core_left + round(($core_width - $sram_width) / 2 / $site_width) * $site_width}]

lassign $client_srams sram_north sram_south
place_macro -macro_name [$sram_north getName] -orientation R0 \
    -location [list $sram_x [expr {$core_top - $sram_height}]]
place_macro -macro_name [$sram_south getName] -orientation MX \
    -location [list $sram_x $core_bottom]
foreach inst $client_srams {
    $inst setPlacementStatus FIRM
}

cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Routing layers
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Pins
# Each client's interface sits over its own logic column: client 0 west,
# client 1 east. The SRAMs reach both edges, so the shared pins (clocks,
# resets, status crossing, test) take the inner end of the west column.
proc client_pins {client} {
    global client_buses
    set pins {}
    dict for {bus width} $client_buses {
        foreach port [get_ports -quiet $bus*] {
            set name [get_full_name $port]
            if {[regexp {\[(\d+)\]$} $name -> bit]} {
                if {$bit / $width == $client} {
                    lappend pins $name
                }
            } elseif {$client == 0} {
                lappend pins $name
            }
        }
    }
    return $pins
}

set column [expr {$sram_x - $core_left - $sram_halo}]
set shared_width 60.0
set west [list $core_left [expr {$core_left + $column - $shared_width}]]
set shared [list [expr {$core_left + $column - $shared_width}] [expr {$core_left + $column}]]
set east [list [expr {$core_left + $core_width - $column}] [expr {$core_left + $core_width}]]

set client0 [client_pins 0]
set client1 [client_pins 1]
set shared_north {}
set shared_south {}
foreach port [get_ports [concat $north_pins $south_pins]] {
    set name [get_full_name $port]
    if {$name in $client0 || $name in $client1} {
        continue
    }
    if {[lsearch -glob -nocase {tx_clk tx_rst_n} $name] >= 0} {
        lappend shared_south $name
    } else {
        lappend shared_north $name
    }
}

proc edge_region {edge range} {
    lassign $range low high
    return "$edge:$low-$high"
}

proc pins_on_edge {names edge} {
    global north_pins south_pins
    set patterns [expr {$edge eq "top" ? $north_pins : $south_pins}]
    set found {}
    foreach name $names {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $name
                break
            }
        }
    }
    return $found
}

set_io_pin_constraint -region [edge_region top $west] -pin_names [pins_on_edge $client0 top] -group -order
set_io_pin_constraint -region [edge_region top $east] -pin_names [pins_on_edge $client1 top] -group -order
set_io_pin_constraint -region [edge_region top $shared] -pin_names $shared_north -group -order
set_io_pin_constraint -region [edge_region bottom $west] -pin_names [pins_on_edge $client0 bottom] -group -order
set_io_pin_constraint -region [edge_region bottom $east] -pin_names [pins_on_edge $client1 bottom] -group -order
set_io_pin_constraint -region [edge_region bottom $shared] -pin_names $shared_south -group -order

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

report_design_area
save_stage 2_floorplan.odb
