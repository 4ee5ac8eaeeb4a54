source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl
source $block_dir/setup.tcl

# DESIGN
read_corner_libraries SS
read_verilog $results_dir/1_synth.v
link_design $block
read_constraints func
set_wire_values
set_flow_dont_use
run_hook read

# FLOORPLAN
source $block_dir/floorplan.tcl

# SCAN FLOPS
swap_scan_flops

# POWER GRID
source $block_dir/power.tcl

run_hook floorplan
save_stage 2_floorplan
