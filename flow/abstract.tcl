source [file join [file dirname [info script]] common.tcl]

# One corner a session, so that no view takes another corner's clock-to-output
set corner $::env(ABSTRACT_CORNER)
read_corner_libraries $corner
load_stage 6_final

# Views of the routed block: the built tree's latency and the extracted wires count into
# every arc
set ::clock_tree_built 1

# VIEW CONSTRAINTS
# The functional constraints without their driving cells, which would count into every arc.
# The view holds the functional mode alone. With scan_clk created and the mux free, the
# partition's scan_clk pin and the arcs that count from it stood unclocked and unconstrained
# in the top's functional mode (1,808 endpoints), which the flow's constraint check refuses,
# so boundary paths in shift mode are timed only by the flat timing check.
set source [open $flow_dir/../constraints/$block.func.sdc]
set view [open $results_dir/abstract.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match {set_driving_cell *} $line]} { puts $view $line }
}
close $source
close $view
read_sdc $results_dir/abstract.sdc
set_propagated_clock [all_clocks]
read_spef $results_dir/6_final.spef

write_timing_model -library_name ${block}_$corner -cell_name $block $results_dir/${block}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results_dir/$block.lef
}
