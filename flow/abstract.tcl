source [file join [file dirname [info script]] common.tcl]

# One corner a session, so that no view takes another corner's clock-to-output
set corner $::env(ABSTRACT_CORNER)
read_corner_libraries $corner
load_stage 6_final

# Views of the routed block: the built tree's latency and the extracted wires count into
# every arc
set ::clock_tree_built 1

# VIEW CONSTRAINTS
# The functional constraints without their driving cells, which would count into every arc,
# and with scan_clk created beside the functional clocks: scan_mode and scan_clk are left
# free, so that the clock muxes pass both roots and the view carries both modes' arcs, each
# clock pin with its own insertion delay. The top selects the mode by case analysis on its
# clock ports. scan_en stays at 0, since the top holds it constant in both sign-off modes:
# with it free, its own arcs into the view read 326 ps short of the functional clock at a
# top whose flow leaves it free. The scan inputs' arcs stand either way.
set view [open $results_dir/abstract.sdc w]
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
read_sdc $results_dir/abstract.sdc
set_propagated_clock [all_clocks]
read_spef $results_dir/6_final.spef

write_timing_model -library_name ${block}_$corner -cell_name $block $results_dir/${block}_$corner.lib

# REGISTER CLOCK ARRIVAL
# Beside each view, each clock's register count and their mean clock arrival from the
# clock's pin at this corner, midway between early and late: the top balances its trees and
# measures its skew schedule against the registers' mean, which the view's shortest and
# longest clock tree paths bound but do not give. One line a clock: name, count, mean in ps.
set summary [open $results_dir/${block}_$corner.clocks w]
foreach clock [lsort [lmap clock [all_clocks] { get_property $clock name }]] {
    set found [::clock_arrival::sinks $clock]
    if {[dict size $found] != 1} { error "clock summary: $clock has [dict size $found] corners" }
    set pins [lindex [dict values $found] 0]
    if {![dict size $pins]} { error "clock summary: $clock reaches no register" }
    puts $summary [format "%s %d %.2f" $clock [dict size $pins] [::clock_arrival::mean $pins]]
}
close $summary
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results_dir/$block.lef
}
