source [file join [file dirname [info script]] common.tcl]

# One corner a session, so that no view takes another corner's clock-to-output
set corner $::env(ABSTRACT_CORNER)
read_corner_libraries $corner
load_stage 3_place
read_sdc $results_dir/abstract.sdc
set_wire_values
estimate_parasitics -placement

write_timing_model -library_name ${block}_$corner -cell_name $block $results_dir/${block}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results_dir/$block.lef
}
