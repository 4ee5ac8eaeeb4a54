# The router's own checker counts what the fillers may have broken, without routing
detailed_route -check_only -output_drc $::results_dir/6_1_fill.drc.rpt
