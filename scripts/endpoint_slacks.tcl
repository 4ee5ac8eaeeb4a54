# Worst slack at every register data pin and output port of the flat top, in one mode at one
# corner, for comparing two layouts endpoint by endpoint (scripts/slack_compare.py).
# Run in sta: the environment of flat_timing.tcl, with SLACK_SIDE (max or min) and SLACK_OUT.

source [file join [file dirname [info script]] flat_design.tcl]

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set side $::env(SLACK_SIDE)
set name "slacks $mode $corner $side"
set out_dir [file dirname $::env(SLACK_OUT)]
file mkdir $out_dir

read_corner_cells $name $corner
link_top_flat $name $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF)
read_mode_constraints $name fcoe_adapter $mode $out_dir
bound_partition_crossings

set out [open $::env(SLACK_OUT) w]
set count 0
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    puts $out [format "%s %.3f" [get_full_name $pin] $slack]
    incr count
}
close $out
if {$count == 0} { fail $name "no endpoint with a slack" }
puts "slacks $mode $corner $side: $count endpoints in $::env(SLACK_OUT)"
