source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/checks.tcl
source $block_dir/setup.tcl

# DESIGN
# The ECO's stages stand beside the release's, whose names they keep
set results_dir $build_dir/eco1
load_shift_stage 5_3_repair
source $block_dir/route.tcl
run_hook read

# FILLERS
# New fill takes every gap, under names of its own: the ECO stage removed the release's
filler_placement -prefix ECO1_FILLER_ $filler_cells
global_connect
check_placement -verbose
check_supplies
run_hook fill
save_stage 6_1_fill

# FINAL VIEWS
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results_dir/6_final.v

# TIMING ON EXTRACTED WIRES
extract_stage 6_final
report_corner_slacks 6_final_shift
report_checks -path_delay min -group_path_count 5 -format end > $results_dir/6_final_shift.hold.rpt

enter_functional_mode
read_spef $results_dir/6_final.spef
report_stage_timing 6_final
report_corner_slacks 6_final
report_clock_skew > $results_dir/6_final.skew.rpt
report_clock_latency > $results_dir/6_final.latency.rpt
report_scan_enable_tree 6_final
