source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/checks.tcl
source $block_dir/setup.tcl

# DESIGN
set results_dir $build_dir/eco1
load_functional_stage 5_1_grt
read_guides $results_dir/5_1_grt.guide
source $block_dir/route.tcl
run_hook read

# DETAILED ROUTE
# Only the nets that the patch touched have no wires; the router keeps the others
detailed_route -output_drc $results_dir/5_2_route.drc.rpt \
    -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer -verbose 1
run_hook detail_route

# CHECKS
set antenna_violations [check_antennas -report_file $results_dir/5_2_route.antenna.rpt]
puts "antenna violations after detailed route: $antenna_violations"
check_supplies
report_wire_length -summary -detailed_route
save_stage 5_2_route
