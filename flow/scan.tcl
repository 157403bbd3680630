source flow/load.tcl
load_stage 2_floorplan.odb

# Scan flops
# Every flop is swapped for the kit's scan flop of the same function. Until
# the chains are stitched, a flop's scan input holds its own output, so shift
# keeps its state.
set scan_masters {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_masters $plain]} {
        continue
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_masters $plain]] ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [[$inst findITerm Q_N] getNet]
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect $output
    incr swapped
}
puts "Scan flops: $swapped"

# Planned chains
foreach {clock chains} $scan_chains {
    set count [llength [all_registers -clock [get_clocks $clock] -edge_triggered -cells]]
    puts [format "%s: %d flops in %d chains of at most %d" $clock $count $chains $scan_chain_length]
}

save_stage 3_scan.odb
