# PATHS
set block $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set block_dir $flow_dir/$block
set results_dir $build_dir/$block
file mkdir $results_dir

set_thread_count $::env(THREADS)

# Tool hooks live outside the flow, so that it keeps to plain OpenROAD commands
proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        source $::env(FLOW_HOOKS)/$name.tcl
    }
}

# TECHNOLOGY AND CELLS
set threshold_tags {R L SL}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $threshold_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef

# Liberty at one corner (SS, TT or FF); macros' views of that corner come after the cells
proc read_corner_libraries {corner} {
    global platform_dir
    foreach vt {RVT LVT SLVT} {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
    if {[info exists ::macro_liberty]} {
        read_liberty [dict get $::macro_liberty $corner]
    }
}

# Cells that repair and the tree builder may not use: scan flops and clock gates come only
# from the swap and the wrappers, and DFFHQx4 has no scan twin.
proc set_flow_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
    # A level may free the kit's delay cells for hold repair
    if {[info exists ::hold_delay_cells]} {
        unset_dont_use $::hold_delay_cells
    }
}

# WIRES
proc set_wire_values {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # Clock trunks are routed on M4 to M7, whose resistance is far below the platform's default
    set_wire_rc -clock -layer M5
    run_hook wires
}

# STAGES
proc save_stage {name} {
    global results_dir
    write_db $results_dir/$name.odb
    write_def $results_dir/$name.def
}

proc load_stage {name} {
    global results_dir
    read_db $results_dir/$name.odb
}

# A constraint file read for the flow, with its own helper for port budgets
proc read_constraints {mode} {
    global block flow_dir
    read_sdc [file normalize $flow_dir/../constraints/$block.$mode.sdc]
}

# The flow times scan paths too, so scan_en stays free here and gets its buffer tree and
# hold repair. Its setup is judged in shift mode, with 3 ns inside the block, so the flow
# gives it no input delay; flops of the other clocks see it through the crossing bounds.
# The sign-off modes hold it by case analysis.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0 -clock core_clk [get_ports scan_en]
}

# VIEW CONSTRAINTS
# A block's timing views are written from its functional constraints without their driving
# cells, which would count into every arc, and with scan_clk created beside the functional
# clocks: scan_mode and scan_clk are left free, so that the clock muxes pass both roots and
# the view carries both modes' arcs, each clock pin with its own insertion delay. The level
# above selects the mode by case analysis on its clock ports. scan_en stays at 0, since the
# level above holds it constant in both sign-off modes: with it free, its own arcs into the
# partition's view read 326 ps short of the functional clock at a top whose flow leaves it
# free. The scan inputs' arcs stand either way.
proc write_view_constraints {path} {
    global block flow_dir
    set view [open $path w]
    set lifted 0
    set shift_clock_lines 0
    set source [open $flow_dir/../constraints/$block.func.sdc]
    foreach line [split [read $source] "\n"] {
        if {[string match {set_driving_cell *} $line]} continue
        if {[regexp {^set_case_analysis 0 \[get_ports scan_(mode|clk)\]} $line]} { incr lifted; continue }
        puts $view $line
    }
    close $source
    set source [open $flow_dir/../constraints/$block.shift.sdc]
    foreach line [split [read $source] "\n"] {
        if {[regexp {^(create_clock|set_clock_uncertainty) } $line]} { puts $view $line; incr shift_clock_lines }
    }
    close $source
    close $view
    if {$lifted != 2 || $shift_clock_lines < 2} {
        error "view constraints: $lifted of 2 mode settings lifted, $shift_clock_lines scan clock lines taken"
    }
}

# EXTRACTION
# A saved stage's DEF is extracted in OpenROAD (flow/extract.tcl) and read back as SPEF. A
# level that holds hardened blocks lists their LEFs in block_lefs.
proc extract_stage {name} {
    global flow_dir platform_dir results_dir
    set ::env(EXTRACT_LEFS) [expr {[info exists ::block_lefs] ? $::block_lefs : {}}]
    set ::env(EXTRACT_DEF) $results_dir/$name.def
    set ::env(EXTRACT_SPEF) $results_dir/$name.spef
    exec openroad -no_init -threads $::env(THREADS) -exit $flow_dir/extract.tcl > $results_dir/${name}_extract.log 2>@1
    read_spef $results_dir/$name.spef
}

# TIMING REPORT
proc report_stage_timing {name} {
    global results_dir
    set report $results_dir/$name.timing.rpt
    report_tns > $report
    report_wns >> $report
    report_worst_slack -max >> $report
    report_worst_slack -min >> $report
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} >> $report
    report_checks -path_delay min -group_path_count 5 -sort_by_slack >> $report
    puts "timing report: $report"
    report_tns
    report_wns
}
