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
# longest clock tree paths bound but do not give. Each mean is taken in its clock's own mode
# and at several transitions at the pin, because the view's free scan mode and undriven pins
# put core_clk's registers 5.0 ps and 6.9 to 9.4 ps earlier than the top clocks them (SS,
# pins at 30 to 42 ps). One line a clock: name, count, then pin transitions and means in ps.
set summary_transitions {0 20 40 60 80 100}
set summary [open $results_dir/${block}_$corner.clocks w]
foreach clock [lsort [lmap clock [all_clocks] { get_property $clock name }]] {
    unset_case_analysis [get_ports {scan_mode core_clk fc_rx_clk fc_tx_clk scan_clk}]
    if {$clock eq "scan_clk"} {
        set_case_analysis 1 [get_ports scan_mode]
        set_case_analysis 0 [get_ports {core_clk fc_rx_clk fc_tx_clk}]
    } else {
        set_case_analysis 0 [get_ports {scan_mode scan_clk}]
    }
    set line [list $clock]
    foreach transition $summary_transitions {
        set_input_transition $transition [get_ports $clock]
        set found [::clock_arrival::sinks $clock]
        if {[dict size $found] != 1} { error "clock summary: $clock has [dict size $found] corners" }
        set pins [lindex [dict values $found] 0]
        if {![dict size $pins]} { error "clock summary: $clock reaches no register" }
        if {[llength $line] == 1} {
            lappend line [dict size $pins]
        } elseif {[dict size $pins] != [lindex $line 1]} {
            error "clock summary: $clock reaches [dict size $pins] registers at $transition ps, [lindex $line 1] at 0"
        }
        lappend line $transition [format %.2f [::clock_arrival::mean $pins]]
    }
    set_input_transition 0 [get_ports $clock]
    puts $summary $line
}
close $summary
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results_dir/$block.lef
}
