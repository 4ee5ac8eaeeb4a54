# LAYERS
# Signals and clocks use M2 to M7. M6 and M7 carry the grid's straps over the partitions,
# so the upper layers give up more of their tracks than the lower ones.
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.30

# REPAIR MARGINS
set setup_margin 5
set hold_margin 5

# ANTENNAS
# The kit has no diode cell, and its technology LEF no antenna rules
set antenna_diode {}

# DETAILED ROUTE
set bottom_routing_layer M2
set top_routing_layer M7

# FILLERS
# One set for each threshold, so that a gap takes the implant of its neighbours
set filler_cells {}
foreach tag {R L SL} {
    lappend filler_cells FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
