source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/checks.tcl
source $block_dir/setup.tcl

# DESIGN
# The routed layout is timed on its extraction, first in shift mode, then functionally
load_shift_stage 5_2_trim
read_guides $results_dir/5_1_grt.guide
source $block_dir/route.tcl
read_spef $results_dir/5_2_trim.spef
run_hook read
set hold_repair_options {}
run_hook repair

# On routed wires the repair takes no delay cells: they drive the new wires too weakly, and
# an HB4xp67 that a trial placed on a fabric input took 166 ps into 6 fF at the slow corner
if {[info exists hold_delay_cells]} {
    set_dont_use $hold_delay_cells
}

# One round of driver sizing or buffering at each pin over its slew limit. The new wires are
# timed once the stage is extracted again, and the stage's limits report shows what stays.
proc slew_violators {} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin slack]} { lappend pins $pin }
    }
    return [lsort -unique $pins]
}
proc stronger_buffer {master} {
    set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
    if {![regexp {^(BUFx[0-9]+f?|HB[0-9]xp67)_ASAP7_75t_(R|L|SL)$} $master -> size vt]} { return "" }
    set at [lsearch -exact $sizes $size]
    # A delay cell gives way to a buffer of four; a buffer to the next size up
    set next [expr {$at < 0 ? "BUFx4" : [lindex $sizes [expr {$at + 1}]]}]
    if {$next eq ""} { return "" }
    return ${next}_ASAP7_75t_$vt
}
proc repair_slew_violators {} {
    set pins [slew_violators]
    puts "route repair: [llength $pins] pins over their slew limit"
    # One repair a net: a driver's own pin and its loads can all be over the limit
    set groups [dict create]
    set group_nets [dict create]
    foreach name $pins {
        # The report names pins plainly; brackets in a pattern would be a class of characters
        set pattern [string map {[ \\[ ] \\]} $name]
        set pin [get_pins -quiet $pattern]
        set drives 0
        if {$pin eq ""} {
            set pin [get_ports $pattern]
        } elseif {[get_property $pin direction] eq "output"} {
            set drives 1
        }
        set net [get_nets -of_objects $pin]
        dict lappend groups [get_full_name $net] [list $name $pin $drives]
        dict set group_nets [get_full_name $net] $net
    }
    dict for {net_name entries} $groups {
        set net [dict get $group_nets $net_name]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        set stronger ""
        if {[llength $driver] == 1} {
            set inst [get_property $driver instance]
            set stronger [stronger_buffer [get_property $inst ref_name]]
        }
        set names [lmap entry $entries { lindex $entry 0 }]
        if {$stronger ne ""} {
            replace_cell $inst [lindex [get_lib_cells */$stronger] 0]
            puts "route repair: [get_full_name $inst] to $stronger for $names"
            continue
        }
        # A driver that cannot be sized drives one buffer ahead of every load over the limit,
        # or of all its loads where its own pin is over it
        set loads {}
        foreach entry $entries {
            if {[lindex $entry 2]} {
                set loads [get_pins -of_objects $net -filter "direction == input"]
                break
            }
            lappend loads [lindex $entry 1]
        }
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads -buffer_name slew -net_name slew_net
        puts "route repair: a buffer ahead of [llength $loads] loads for $names"
    }
}

proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# REPAIR
# Shift hold first, then functional setup and hold, as on the global routes. Cells keep their
# places; new and resized cells are legalized around them, and every net on a changed cell
# is routed again. A level without route_repair keeps its routed layout as it is.
set changed_cells 0
if {[info exists route_repair] && $route_repair} {
    global_route -start_incremental
    set before [cell_masters]
    report_corner_slacks 5_3_repair_shift_found
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves {*}$hold_repair_options
    enter_functional_mode
    read_spef $results_dir/5_2_trim.spef
    report_corner_slacks 5_3_repair_found
    # Slew limits broken on the extracted wires: on the fifth routed top sign-off read 329 ps
    # at the loads of scan_mode, which a delay cell from placement repair drove, against the
    # 320 ps limit. The driver of each violating pin is made stronger where it is a buffer,
    # or a buffer is put ahead of the pin. A general limit repair here buffered 3,264 nets
    # for limits of its own (5,278 buffers) and took setup from -1.1 to -200.5 ps.
    if {[info exists route_repair_slew] && $route_repair_slew} {
        repair_slew_violators
    }
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves {*}$route_setup_repair
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves {*}$hold_repair_options

    # Edits that sign-off asked for on an earlier routing of this layout
    if {[info exists route_repair_hold_pins]} {
        foreach pin $route_repair_hold_pins {
            set load [get_pins -quiet $pin]
            if {$load eq ""} { error "route repair: no pin $pin" }
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $load -buffer_name hold -net_name hold_net
        }
    }
    if {[info exists route_repair_resize]} {
        foreach {name master} $route_repair_resize {
            set inst [[ord::get_db_block] findInst $name]
            if {$inst eq "NULL"} { error "route repair: no instance $name" }
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
    }

    set changed_nets {}
    set changed_cells 0
    set unchanged {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
            lappend unchanged $inst
            continue
        }
        incr changed_cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set changed_nets [$net getName] $net }
        }
    }
    puts "route repair: $changed_cells cells new or resized, [dict size $changed_nets] nets to route again"
    if {$changed_cells > 0} {
        set locked {}
        foreach inst $unchanged {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked { $inst setPlacementStatus PLACED }
        check_placement -verbose
        foreach net [dict values $changed_nets] {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    global_route -end_incremental
}
if {$changed_cells > 0} {
    detailed_route -output_drc $results_dir/5_3_repair.drc.rpt \
        -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer -verbose 1
    set antenna_violations [check_antennas -report_file $results_dir/5_3_repair.antenna.rpt]
    puts "antenna violations after route repair: $antenna_violations"
}
check_supplies
save_stage 5_3_repair

# TIMING ON EXTRACTED WIRES
extract_stage 5_3_repair
report_stage_timing 5_3_repair
report_corner_slacks 5_3_repair
