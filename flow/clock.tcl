source [file join [file dirname [info script]] common.tcl]
source $flow_dir/checks.tcl
source $block_dir/setup.tcl

# DESIGN
read_corner_libraries SS
load_stage 3_place
read_constraints func
set_wire_values
set_flow_dont_use
free_scan_enable
set clock_tree_options {}
run_hook read
run_hook clock

# CLOCK TREES
source $block_dir/clock.tcl
set_propagated_clock [all_clocks]

# The constraints are read again now that the tree is built, so that port budgets count
# from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints func
free_scan_enable
set_propagated_clock [all_clocks]

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose
check_supplies

run_hook cts
estimate_parasitics -placement
report_stage_timing 4_cts
report_clock_skew > $results_dir/4_cts.skew.rpt
save_stage 4_cts
