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

    # VIEW CONSTRAINTS, as the partition's views are written (common.tcl)
    set view_sdc $work_dir/${block}_view_$corner.sdc
    write_view_constraints $view_sdc
    read_sdc $view_sdc
    set_propagated_clock [all_clocks]

    # Sign-off's own extraction of this corner
    read_spef $::env(HANDOFF_SPEF)

    write_timing_model -library_name ${block}_$corner -cell_name $block $out_dir/${block}_$corner.lib
}
