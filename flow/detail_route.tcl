source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/checks.tcl
source $block_dir/setup.tcl

# DESIGN
load_functional_stage 5_1_grt
read_guides $results_dir/5_1_grt.guide
source $block_dir/route.tcl
run_hook read

# DETAILED ROUTE
detailed_route -output_drc $results_dir/5_2_route.drc.rpt \
    -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer -verbose 1
run_hook detail_route

# CHECKS
set antenna_violations [check_antennas -report_file $results_dir/5_2_route.antenna.rpt]
puts "antenna violations after detailed route: $antenna_violations"
check_supplies
report_wire_length -summary -detailed_route

# The database is saved ahead of extraction, which drops the router's patches
save_stage 5_2_route

# TIMING ON EXTRACTED WIRES
extract_stage 5_2_route
report_stage_timing 5_2_route
report_corner_slacks 5_2_route
report_clock_skew > $results_dir/5_2_route.skew.rpt
report_clock_latency > $results_dir/5_2_route.latency.rpt
