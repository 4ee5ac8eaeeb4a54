source [file join [file dirname [info script]] common.tcl]
source $flow_dir/checks.tcl
source $block_dir/setup.tcl

# DESIGN
read_corner_libraries SS
load_stage 3_1_global
read_constraints func
set_wire_values
set_flow_dont_use
free_scan_enable
run_hook read

# TIMING REPAIR
source $block_dir/place.tcl
estimate_parasitics -placement
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

run_hook detail_place
estimate_parasitics -placement
report_stage_timing 3_place
save_stage 3_place
write_verilog $results_dir/3_place.v
