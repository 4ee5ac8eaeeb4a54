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
# The case analysis on scan_mode and scan_clk is left out and scan_clk is created, so that
# the clock muxes pass both clocks and the view holds the arcs of both modes: in the top's
# shift mode the boundary arcs then count from the scan_clk pin. scan_en stays at 0, since
# arcs from it reached every clock of the partition and the top's flow, which leaves the
# enable free, timed it into the FC clocks (-1,294 ps).
set source [open $flow_dir/../constraints/$block.func.sdc]
set view [open $results_dir/abstract.sdc w]
foreach line [split [read $source] "\n"] {
    if {[string match {set_driving_cell *} $line]} continue
    if {[regexp {^set_case_analysis 0 \[get_ports (scan_mode|scan_clk)\]} $line]} continue
    puts $view $line
}
puts $view {create_clock -name scan_clk -period 5000 [get_ports scan_clk]}
close $source
close $view
read_sdc $results_dir/abstract.sdc
set_propagated_clock [all_clocks]
read_spef $results_dir/6_final.spef

write_timing_model -library_name ${block}_$corner -cell_name $block $results_dir/${block}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results_dir/$block.lef
}
