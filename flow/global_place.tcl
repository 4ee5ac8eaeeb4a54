source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl
source $flow_dir/checks.tcl
source $block_dir/setup.tcl

# DESIGN
read_corner_libraries SS
load_stage 2_floorplan
read_constraints func
set_wire_values
set_flow_dont_use
free_scan_enable
run_hook read

# GLOBAL PLACEMENT
source $block_dir/place.tcl
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
stitch_scan_chains $scan_chains $synchronizer_pattern

# PORT BUFFERS AND ELECTRICAL REPAIR
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

run_hook global_place
check_constrained
check_macros
check_supplies global
save_stage 3_1_global
write_verilog $results_dir/3_1_global.v
