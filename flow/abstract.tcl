source [file join [file dirname [info script]] common.tcl]

# One corner a session, so that no view takes another corner's clock-to-output
set corner $::env(ABSTRACT_CORNER)
read_corner_libraries $corner
load_stage 6_final

# Views of the routed block: the built tree's latency and the extracted wires count into
# every arc
set ::clock_tree_built 1

# VIEW CONSTRAINTS (common.tcl)
write_view_constraints $results_dir/abstract.sdc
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
