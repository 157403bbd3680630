source flow/load.tcl
load_stage 3_scan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on Metal1, upright straps on TopMetal1 in the band and margin, and
# TopMetal2 across the whole strip. The first TopMetal2 pair stays narrow
# so that it fits the south margin, where pdngen cannot repair the channel
# under a wide one.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $grid_width -spacing 4.0 -pitch $grid_pitch -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -spacing 5.0 -pitch $grid_pitch -offset 10.0 -number_of_straps 1
add_pdn_stripe -grid core -layer TopMetal2 -width $supply_width -spacing 5.0 -pitch $grid_pitch -offset [expr {10.0 + $grid_pitch}]

# Channel straps
# The partitions block TopMetal1 and TopMetal2 runs along the strip, so
# without these the band, the grid over the partitions and the south margin
# would be three islands joined only outside the block. One VDD and VSS
# pair stands in the middle of each channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [$block getInsts] {if {[[$inst getMaster] getName] eq $partition_master} {set inst} else continue}]]
set west [[lindex $partitions 0] getBBox]
set east [[lindex $partitions 1] getBBox]
set channel [expr {double([$east xMin] - [$west xMax]) / $dbu}]
set strap_pair [expr {2 * $grid_width + 4.0}]
add_pdn_stripe -grid core -layer TopMetal1 -width $grid_width -spacing 4.0 \
    -pitch [expr {double([$east xMin] - [$west xMin]) / $dbu}] \
    -offset [expr {double([$west xMax]) / $dbu + ($channel - $strap_pair) / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partition grid
# The partitions bring their own TopMetal1 straps as supply pins. TopMetal2
# joins them where it crosses.
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

# Lowest band rail
# pdngen stops each band TopMetal1 strap at the first rail of its own net
# that it can reach above the partitions, so the band's lowest rail of the
# other net gets no strap: on an earlier outline that was VDD (2.4% drop at
# the strip's ends), on run r12's it was VSS, whose straps ended 7.2 um
# above a rail at 789.80 um, and the drop on that rail was 2.04% against the
# top's 1%. For each net, every band strap that ends above the net's lowest
# rail is taken down to TopMetal1's spacing above the partitions, and gets
# the via stack of the lowest rail that it does reach, moved down to the
# missed rail. A net whose lowest rail still meets no strap stops the stage.
set top_metal [[ord::get_db_tech] findLayer TopMetal1]
set partition_top [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]]
set strap_bottom [expr {$partition_top + [$top_metal getSpacing]}]
set row_pair [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
# pdngen's straps end within one or two row pairs of the partitions; four
# leave room for either net.
set strap_window [expr {4 * $row_pair}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set rails {}
    set straps {}
    set vias {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lappend vias $box
            } elseif {[[$box getTechLayer] getName] eq "Metal1"} {
                if {[$box yMin] >= $strap_bottom} {
                    lappend rails $box
                }
            } elseif {[$box getTechLayer] eq $top_metal && [$box yMin] > $partition_top
                      && [$box yMin] < $partition_top + $strap_window} {
                lappend straps [list $swire $box]
            }
        }
    }
    if {[llength $rails] == 0 || [llength $straps] == 0} {
        error "no $net_name rail or band strap above the partitions"
    }
    set lowest [tcl::mathfunc::min {*}[lmap rail $rails {$rail yMin}]]
    set rail_ys [lsort -integer -unique [lmap rail $rails {$rail yMin}]]
    set added 0
    set joined 0
    foreach strap $straps {
        lassign $strap swire box
        if {[$box yMin] <= $lowest} {
            incr joined
            continue
        }
        # the lowest rail that the strap reaches, and its via stack
        set reached ""
        foreach y $rail_ys {
            if {$y >= [$box yMin]} {
                set reached $y
                break
            }
        }
        if {$reached eq ""} {
            error "the $net_name strap at [$box xMin] reaches no rail"
        }
        set stack {}
        foreach via $vias {
            lassign [$via getViaXY] x y
            if {$x > [$box xMin] && $x < [$box xMax] && abs($y - $reached) < $row_pair / 2
                && [[[$via getBlockVia] getTopLayer] getName] ne "TopMetal2"} {
                lappend stack $via
            }
        }
        if {[llength $stack] == 0} {
            error "no via stack on the $net_name rail at $reached under the strap at [$box xMin]"
        }
        odb::dbSBox_create $swire $top_metal [$box xMin] $strap_bottom [$box xMax] [$box yMin] STRIPE
        foreach via $stack {
            lassign [$via getViaXY] x y
            odb::dbSBox_create $swire [$via getBlockVia] $x [expr {$y - ($reached - $lowest)}] STRIPE
        }
        incr added
        incr joined
    }
    puts [format "Lowest band rail: %s at %.2f um, %d straps taken down to %.2f um, %d of %d straps reach it" \
        $net_name [expr {double($lowest) / $dbu}] $added [expr {double($strap_bottom) / $dbu}] $joined [llength $straps]]
    if {$joined < [llength $straps]} {
        error "$net_name: [expr {[llength $straps] - $joined}] band straps miss the lowest rail"
    }
}

save_stage 4_pdn.odb
