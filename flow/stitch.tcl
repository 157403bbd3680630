source flow/load.tcl
load_stage 5_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place a new cell at a port, just inside the core, for the legalizer to settle.
proc place_at_port {inst bterm} {
    global block
    set core [$block getCoreArea]
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Scan enable
# Every scan flop's enable must come from scan_en, through buffers only.
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_nets [dict create [$scan_enable getName] 1]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SCE] getNet]
    set path {}
    while {$net ne "NULL" && ![dict exists $enable_nets [$net getName]]} {
        lappend path [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            set net NULL
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL"} {
        error "[$inst getName]/SCE is not driven by scan_en"
    }
    foreach name $path {
        dict set enable_nets $name 1
    }
}

# First stages
# A synchronizer's first stage goes right ahead of its second in the chain,
# so its output still feeds one flop only and no chain ends on it.
set leaders {}
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match *stage1* [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set next {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            lappend next [$iterm getInst]
        }
    }
    if {[llength $next] != 1} {
        error "[$inst getName] feeds [llength $next] flops"
    }
    dict set leaders [[lindex $next 0] getName] $inst
    dict set first_stages [$inst getName] 1
}

# Chains by clock and location
# Each clock's flops are split into upright strips, one a chain. A chain runs
# down the strip's west half and back up its east half, in bands of rows,
# so that it starts and ends near the north edge, where the scan pins are.
set band [expr {round(30.0 * $dbu)}]

# The level's own chains take the last scan ports. Those ahead of them
# carry the partitions' chains, which are wired already.
set chain [expr {[llength [get_ports scan_in*]] - [tcl::mathop::+ {*}[dict values $scan_chains]]}]
set order {}
foreach {clock chains} $scan_chains {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $first_stages [$inst getName]]} {
            lappend flops [list {*}[location $inst] $inst]
        }
    }
    set flops [lsort -integer -index 0 $flops]
    set size [expr {int(ceil(double([llength $flops]) / $chains))}]
    for {set index 0} {$index < $chains} {incr index} {
        set strip [lrange $flops [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
        set half [expr {[llength $strip] / 2}]
        set west [lrange $strip 0 [expr {$half - 1}]]
        set east [lrange $strip $half end]
        set path {}
        foreach side [list $west $east] direction {down up} {
            set rows {}
            foreach flop $side {
                dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
            }
            set keys [lsort -integer [dict keys $rows]]
            if {$direction eq "down"} {
                set keys [lreverse $keys]
            }
            set turn 0
            foreach key $keys {
                set row [lsort -integer -index 0 [dict get $rows $key]]
                if {$turn % 2} {
                    set row [lreverse $row]
                }
                foreach flop $row {
                    set inst [lindex $flop 2]
                    if {[dict exists $leaders [$inst getName]]} {
                        lappend path [dict get $leaders [$inst getName]]
                    }
                    lappend path $inst
                }
                incr turn
            }
        }
        if {[llength $path] > $scan_chain_length} {
            error "chain $chain on $clock has [llength $path] flops"
        }
        dict set order $chain [list $clock $path]
        incr chain
    }
}

# Stitch
# scan_in and scan_out each get a buffer at their pin. The constant that
# drove scan_out until now is removed.
set buffer [$db findMaster sg13g2_buf_2]
dict for {chain entry} $order {
    lassign $entry clock path

    set input [$block findBTerm "scan_in\[$chain\]"]
    set input_buffer [odb::dbInst_create $block $buffer scan_input$chain]
    place_at_port $input_buffer $input
    [$input_buffer findITerm A] connect [$input getNet]
    set previous [odb::dbNet_create $block scan_chain${chain}_in]
    [$input_buffer findITerm X] connect $previous

    foreach inst $path {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    set output [$block findBTerm "scan_out\[$chain\]"]
    set output_net [$output getNet]
    foreach iterm [$output_net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "sg13g2_tielo" || [llength [[[$inst findITerm L_LO] getNet] getITerms]] != 1} {
            error "scan_out\[$chain\] is driven by [$inst getName]"
        }
        odb::dbInst_destroy $inst
    }
    set output_buffer [odb::dbInst_create $block $buffer scan_output$chain]
    place_at_port $output_buffer $output
    [$output_buffer findITerm A] connect $previous
    [$output_buffer findITerm X] connect $output_net

    puts [format "Chain %d on %s: %d flops, first %s, last %s" $chain $clock [llength $path] \
        [[lindex $path 0] getName] [[lindex $path end] getName]]
}

# Chain order for the shift simulation
set chain_file [open [file join $build_dir scan_chains.txt] w]
puts $chain_file "# chain clock position flop, scan_in\[chain\] to scan_out\[chain\]"
dict for {chain entry} $order {
    lassign $entry clock path
    set position 0
    foreach inst $path {
        puts $chain_file "$chain $clock $position [string map {\\ {}} [$inst getName]]"
        incr position
    }
}
close $chain_file

# Repair and legalize
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 5_2_stitch.odb
