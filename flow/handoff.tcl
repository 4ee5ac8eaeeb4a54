source [file join [file dirname [info script]] common.tcl]
source $block_dir/setup.tcl

set out_dir $::env(HANDOFF_OUT)
set work_dir $::env(HANDOFF_WORK)
set view $::env(HANDOFF_VIEW)

# LAYOUT VIEWS
if {$view eq "layout"} {
    load_stage 6_final
    write_abstract_lef -bloat_occupied_layers $out_dir/$block.lef
    write_verilog -remove_cells {TAPCELL* FILLER*} $out_dir/$block.v
    write_verilog $out_dir/${block}_physical.v
} else {
    # One corner a session, with the partitions' views of that corner after the cells
    set corner $view
    read_corner_libraries $corner
    load_stage 6_final
    set ::clock_tree_built 1

    # VIEW CONSTRAINTS
    # Written as the partition's views are: the functional constraints without their driving
    # cells, scan_mode and scan_clk left free and scan_clk created beside the functional
    # clocks, so that the model carries both modes' arcs. scan_en stays at 0.
    set view_sdc $work_dir/${block}_view_$corner.sdc
    set sdc [open $view_sdc w]
    set lifted 0
    set shift_clock_lines 0
    set source [open $flow_dir/../constraints/$block.func.sdc]
    foreach line [split [read $source] "\n"] {
        if {[string match {set_driving_cell *} $line]} continue
        if {[regexp {^set_case_analysis 0 \[get_ports scan_(mode|clk)\]} $line]} { incr lifted; continue }
        puts $sdc $line
    }
    close $source
    set source [open $flow_dir/../constraints/$block.shift.sdc]
    foreach line [split [read $source] "\n"] {
        if {[regexp {^(create_clock|set_clock_uncertainty) } $line]} { puts $sdc $line; incr shift_clock_lines }
    }
    close $source
    close $sdc
    if {$lifted != 2 || $shift_clock_lines < 2} {
        error "view constraints: $lifted of 2 mode settings lifted, $shift_clock_lines scan clock lines taken"
    }
    read_sdc $view_sdc
    set_propagated_clock [all_clocks]

    # Sign-off's own extraction of this corner
    read_spef $::env(HANDOFF_SPEF)

    write_timing_model -library_name ${block}_$corner -cell_name $block $out_dir/${block}_$corner.lib
}
