# TIMING CORNERS
# From the clock tree on, setup and hold are repaired at the slow and the fast corner in one
# session. Each corner reads the cells of its own Liberty, macros' views last.
set timing_corners {slow SS fast FF}

proc read_timing_corners {} {
    global platform_dir timing_corners
    define_corners {*}[dict keys $timing_corners]
    dict for {corner tag} $timing_corners {
        foreach vt {RVT LVT SLVT} {
            read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
            read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        }
        read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x128.lib
        if {[info exists ::macro_liberty]} {
            read_liberty -corner $corner [dict get $::macro_liberty $tag]
        }
    }
}

# MODES
# A session holds one mode at a time: the first set_mode drops what the first mode set.
# Stages after the tree therefore repair shift hold first, on the shift constraints, and
# then setup and hold on the functional ones. Functional setup repair may take out some of
# the shift hold buffers, so each stage reports shift hold as it finds it before repair.
proc load_shift_stage {name} {
    read_timing_corners
    load_stage $name
    set ::clock_tree_built 1
    read_constraints shift
    set_wire_values
    set_flow_dont_use
    set_propagated_clock [all_clocks]
}

proc load_functional_stage {name} {
    read_timing_corners
    load_stage $name
    set ::clock_tree_built 1
    set_flow_dont_use
    enter_functional_mode
}

proc enter_functional_mode {} {
    set_mode func
    read_constraints func
    set_wire_values
    free_scan_enable_after_tree
    set_propagated_clock [all_clocks]
}

# Behind the tree the scan enable counts from the registers' mean clock arrival, as the
# port budgets do. Counted from the clock's pin, it missed hold by the whole insertion
# delay, and repair delayed it at every scan flop.
proc free_scan_enable_after_tree {} {
    free_scan_enable
    set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports scan_en]
}

# SLACK BY CORNER
proc report_corner_slacks {name} {
    global results_dir timing_corners
    set report [open $results_dir/$name.corners.rpt w]
    foreach corner [dict keys $timing_corners] {
        set line [format "%s %-5s setup wns %8.2f tns %10.2f  hold wns %8.2f tns %10.2f" $name $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
        puts $line
        puts $report $line
    }
    close $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $results_dir/$name.limits.rpt
    puts "limit violations: [file size $results_dir/$name.limits.rpt] bytes in $name.limits.rpt"
}

# SCAN ENABLE TREE
# The enable reaches every scan flop through repair's buffers; its depth and the slowest
# edge at a flop show whether that tree holds the shift clock's hold and setup
proc report_scan_enable_tree {name} {
    global results_dir
    set report [open $results_dir/$name.scan_en.rpt w]
    set frontier [list [get_nets -of_objects [get_ports scan_en]]]
    set level 0
    set buffers 0
    set worst_slew 0.0
    while {[llength $frontier]} {
        set next {}
        set sinks 0
        foreach net $frontier {
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                if {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {HB*} $master]} {
                    incr buffers
                    lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                } else {
                    incr sinks
                    set slew [get_property $pin slew_max]
                    if {$slew > $worst_slew} { set worst_slew $slew }
                }
            }
        }
        puts $report "level $level: [llength $frontier] nets, $sinks sinks"
        set frontier $next
        incr level
    }
    puts $report "scan_en tree: $buffers buffers and inverters, worst slew at a sink [format %.1f $worst_slew]"
    close $report
    puts "scan_en tree: $buffers buffers and inverters in $level levels, worst sink slew [format %.1f $worst_slew]"
}
