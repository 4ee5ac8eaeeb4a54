source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/checks.tcl
source $block_dir/setup.tcl

# DESIGN
load_shift_stage 4_cts
run_hook read
set hold_repair_options {}
run_hook repair

# GLOBAL ROUTE
source $block_dir/route.tcl
global_route -verbose -congestion_report_file $results_dir/5_1_grt.congestion_first.rpt
report_wire_length -summary -global_route

# SHIFT HOLD
# Repairs from here on are routed at the end of an incremental session
estimate_parasitics -global_routing
report_corner_slacks 5_1_grt_shift_found
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
report_corner_slacks 5_1_grt_shift

# FUNCTIONAL REPAIR
enter_functional_mode
estimate_parasitics -global_routing
report_corner_slacks 5_1_grt_found
if {$route_design_repair} {
    repair_design
}
repair_timing -setup -setup_margin $setup_margin {*}$route_setup_repair
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_route -end_incremental -verbose -congestion_report_file $results_dir/5_1_grt.congestion.rpt

# ANTENNAS
# The checker reads the rules of the technology LEF, which decide whether any repair is due
set antenna_violations [check_antennas -report_file $results_dir/5_1_grt.antenna.rpt]
puts "antenna violations after global route: $antenna_violations"
if {$antenna_violations > 0} {
    if {$antenna_diode eq ""} { error "antennas: $antenna_violations violations and no diode cell to repair them" }
    repair_antennas $antenna_diode
    check_antennas -report_file $results_dir/5_1_grt.antenna.rpt
}

run_hook global_route
check_supplies
estimate_parasitics -global_routing
report_stage_timing 5_1_grt
report_corner_slacks 5_1_grt
report_clock_skew > $results_dir/5_1_grt.skew.rpt
report_wire_length -summary -global_route
save_stage 5_1_grt
write_guides $results_dir/5_1_grt.guide
