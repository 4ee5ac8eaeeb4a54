# LAYERS
# Signals and clocks stay on M2 to M5, which the partition's pins and M5 straps share
set_routing_layers -signal M2-M5
set_global_routing_layer_adjustment M2-M5 0.20

# REPAIR MARGINS
set setup_margin 5
set hold_margin 5
set route_setup_repair {}
set route_design_repair 1

# ANTENNAS
# The kit has no diode cell, and its technology LEF no antenna rules
set antenna_diode {}

# DETAILED ROUTE
set bottom_routing_layer M2
set top_routing_layer M5

# FILLERS
# One set for each threshold, so that a gap takes the implant of its neighbours
set filler_cells {}
foreach tag {R L SL} {
    lappend filler_cells FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
