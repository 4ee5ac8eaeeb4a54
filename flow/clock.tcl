source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/checks.tcl
source $block_dir/setup.tcl

# DESIGN
# Each level names the mode its trees are built in
read_timing_corners
load_stage 3_place
read_constraints $clock_tree_mode
set_wire_values
set_flow_dont_use
set clock_tree_options {}
set scheduled_tree_options {}
run_hook read
set hold_repair_options {}
run_hook repair
run_hook clock

# CLOCK TREES
# A level's clock settings may raise the repair margins below
set setup_margin 0
set hold_margin 0
set tree_setup_repair {}
source $block_dir/clock.tcl
set_propagated_clock [all_clocks]

# The constraints are read again now that the tree is built, so that port budgets count
# from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints shift
set_propagated_clock [all_clocks]

# SHIFT HOLD
estimate_parasitics -placement
report_corner_slacks 4_cts_shift_tree
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
report_corner_slacks 4_cts_shift

# FUNCTIONAL REPAIR
enter_functional_mode
estimate_parasitics -placement
report_corner_slacks 4_cts_tree
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$tree_setup_repair
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose
check_supplies

run_hook cts
estimate_parasitics -placement
report_stage_timing 4_cts
report_corner_slacks 4_cts
report_scan_enable_tree 4_cts
report_clock_skew > $results_dir/4_cts.skew.rpt
report_clock_latency > $results_dir/4_cts.latency.rpt
save_stage 4_cts
