source [file join [file dirname [info script]] common.tcl]

# One corner a session, so that no view takes another corner's clock-to-output
set corner $::env(ABSTRACT_CORNER)
read_corner_libraries $corner
load_stage 6_final

# Views of the routed block: the built tree's latency and the extracted wires count into
# every arc
set ::clock_tree_built 1
read_sdc $results_dir/abstract.sdc
set_propagated_clock [all_clocks]
read_spef $results_dir/6_final.spef

write_timing_model -library_name ${block}_$corner -cell_name $block $results_dir/${block}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results_dir/$block.lef
}
