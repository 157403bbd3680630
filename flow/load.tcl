# Kit views, level settings and database loading shared by every stage

set level $::env(LEVEL)
set build_dir [file join $::env(BUILD) $level]
source [file join [file dirname [info script]] strip.tcl]
source [file join [file dirname [info script]] $level.tcl]

set kit_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set tech_lef [file join $kit_dir sg13g2_stdcell lef sg13g2_tech.lef]
set cell_lef [file join $kit_dir sg13g2_stdcell lef sg13g2_stdcell.lef]
set sram_lef [file join $kit_dir sg13g2_sram lef RM_IHPSG13_2P_512x32_c2_bm_bist.lef]
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc liberty_files {corner} {
    global kit_dir corner_names sram_corner_names block_views
    set files [list \
        [file join $kit_dir sg13g2_stdcell lib sg13g2_stdcell_[dict get $corner_names $corner].lib] \
        [file join $kit_dir sg13g2_sram lib RM_IHPSG13_2P_512x32_c2_bm_bist_[dict get $sram_corner_names $corner].lib]]
    foreach block $block_views {
        lappend files [file join $::env(BUILD) $block views ${block}_$corner.lib]
    }
    return $files
}

proc read_views {{corner slow}} {
    global tech_lef cell_lef sram_lef block_views
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    foreach block $block_views {
        read_lef [file join $::env(BUILD) $block views $block.lef]
    }
    foreach file [liberty_files $corner] {
        read_liberty $file
    }
}

proc read_constraints {} {
    global level
    read_sdc flow/sdc/$level.func.sdc

    # The flow leaves scan_en and test_mode free, so that repair builds their
    # trees and sees the shift paths. They are static controls with no clock
    # of their own, so one core_clk period from the pin bounds them in every
    # domain.
    set controls [get_ports {scan_en test_mode}]
    unset_case_analysis $controls
    set_input_delay 0.0 -clock core_clk $controls
    set_max_delay [get_property [get_clocks core_clk] period] -ignore_clock_latency -from $controls
    set_false_path -hold -from $controls

    # In shift, test_mode takes each reset pin past its synchronizers to every
    # register of its domain, at the 40 ns shift period. With test_mode free
    # here, those paths get that period, and only the paths into the
    # synchronizers keep the function bound.
    set shift_period 40.0
    foreach {reset clock} {core_rst_n core_clk tx_rst_n tx_clk apb_rst_n apb_clk} {
        set port [get_ports -quiet $reset]
        if {$port eq ""} {
            continue
        }
        set_max_delay $shift_period -ignore_clock_latency -from $port
        set_max_delay [get_property [get_clocks $clock] period] -ignore_clock_latency -from $port \
            -to [get_cells *reset*.stage*_reg]
    }
}

# Resistance and capacitance per layer as the kit's flow calibrated them
proc set_parasitics {} {
    source [file join $::env(FLOW_HOME) platforms ihp-sg13g2 setRC.tcl]
}

proc load_stage {database} {
    global build_dir min_signal_layer max_signal_layer
    read_views
    read_db [file join $build_dir $database]
    read_constraints
    set_parasitics
    set_routing_layers -signal $min_signal_layer-$max_signal_layer
}

proc save_stage {database} {
    global build_dir
    write_db [file join $build_dir $database]
}
