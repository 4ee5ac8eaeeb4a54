# Flat timing of the top with its four partitions, one mode and one corner a session.
# Run in sta: PLATFORM_DIR, FLAT_MODE, FLAT_CORNER, TOP_NETLIST, TOP_SPEF, PARTITION_NETLIST,
# PARTITION_SPEF and FLAT_OUT come from the environment.

source [file join [file dirname [info script]] flat_design.tcl]

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)/$mode/$corner
set name "flat $mode $corner"
file mkdir $out_dir

# DESIGN
read_corner_cells $name $corner
link_top_flat $name $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF)
read_mode_constraints $name fcoe_adapter $mode $out_dir
bound_partition_crossings

# WHOLE DESIGN
set register_inputs [llength [all_registers -data_pins]]
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
if {![string is double -strict $setup_wns] || ![string is double -strict $hold_wns] || abs($setup_wns) > 1e20 || abs($hold_wns) > 1e20} {
    fail $name "no constrained path (setup $setup_wns, hold $hold_wns)"
}
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/hold.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} >> $out_dir/setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} >> $out_dir/hold.rpt

# PARTITION BOUNDARIES
# Data pins of each copy, clocks aside; worst path each way across the boundary
proc worst_through {pins side} {
    set path [lindex [find_timing_paths -through $pins -path_delay $side -group_path_count 1] 0]
    if {$path eq ""} { return "" }
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

set crossing [open $out_dir/crossing.rpt w]
set worst_crossing {max {} min {}}
foreach partition $partitions {
    foreach direction {input output} {
        set pins [get_pins -quiet $partition/* -filter "direction == $direction && name !~ *clk"]
        if {![llength $pins]} { fail $name "$partition has no $direction pins" }
        foreach side {max min} {
            set worst [worst_through $pins $side]
            if {$worst eq ""} { fail $name "no $side path through the ${direction}s of $partition" }
            lassign $worst slack from to
            puts $crossing [format "%-8s %-6s %-5s %9.2f  %s -> %s" $partition $direction \
                [dict get {max setup min hold} $side] $slack $from $to]
            if {![llength [dict get $worst_crossing $side]] || $slack < [lindex [dict get $worst_crossing $side] 0]} {
                dict set worst_crossing $side [list $slack $partition $direction]
            }
        }
    }
    report_checks -through [get_pins $partition/* -filter "direction == input && name !~ *clk"] \
        -path_delay min_max -format full_clock_expanded >> $out_dir/crossing_paths.rpt
    report_checks -through [get_pins $partition/* -filter "direction == output && name !~ *clk"] \
        -path_delay min_max -format full_clock_expanded >> $out_dir/crossing_paths.rpt
}
close $crossing

# INSIDE THE PARTITIONS
# Hold inside a copy, to set against the partition's own sign-off
set inside {}
foreach partition $partitions {
    set path [lindex [find_timing_paths -from [get_cells $partition/*] -to [get_cells $partition/*] \
        -path_delay min -group_path_count 1] 0]
    if {$path eq ""} { fail $name "no hold path inside $partition" }
    lappend inside [get_property $path slack]
}

# VERDICT
set ok [expr {$setup_wns >= 0 && $hold_wns >= 0}]
set summary [format "%-12s %s  setup wns %8.2f tns %10.2f  hold wns %8.2f tns %10.2f ps, %d register data pins" \
    $name [expr {$ok ? "pass" : "FAIL"}] $setup_wns $setup_tns $hold_wns $hold_tns $register_inputs]
lassign [dict get $worst_crossing max] setup_slack setup_partition setup_direction
lassign [dict get $worst_crossing min] hold_slack hold_partition hold_direction
set detail [format "%-12s       crossing setup %8.2f (%s %ss)  hold %8.2f (%s %ss)  inside hold %s" \
    $name $setup_slack $setup_partition $setup_direction $hold_slack $hold_partition $hold_direction \
    [join [lmap slack $inside { format %.2f $slack }] " "]]
foreach line [list $summary $detail] { puts $line }
set stream [open $out_dir/summary.txt w]
puts $stream $summary
puts $stream $detail
close $stream
exit [expr {$ok ? 0 : 1}]
