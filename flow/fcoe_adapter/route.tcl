# WIRE ESTIMATES
# As at the clock stage
set estimates_from_extraction 1
set_wire_values

# LAYERS
# Signals use M2 to M7, and clock trunks M4 to M7, whose resistance is half that of M2 and
# M3, as the tree was built for. M6 and M7 carry the grid's straps, which the router already
# counts as blockages: an adjustment of 0.30 there as well left the fifth routed top with 1,205
# overflows at global routing (804 of them at the foot of the fabric gap), 0.15 with 472 on
# the same placement, and setup at global routing went from -17.4 to +9.9 ps.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.15

# REPAIR MARGINS
set setup_margin 5
set hold_margin 5
# Setup repair on global routes changes the failing paths' cells alone. Left to size the
# whole die, it took out 23,392 placement buffers and resized 38,546 cells for no gain in
# slack (-19.3 to -25.2 ps), and the routes it left overflowed by 44,450 tracks.
set route_setup_repair {-few_cells -skip_buffer_removal}
# No slew, capacitance or fanout limit is broken on the global routes (the found limits
# report is empty), and repair_design there buffered 46,694 nets for margins of its own on
# nets over and into the partitions: 50,202 buffers, and setup fell to -232 ps.
set route_design_repair 0

# ROUTED REPAIR
# The last misses are repaired on the extracted layout (the third routed top missed setup
# by 4.2 ps at one fabric pin register, behind a gate whose output slew was 95 ps)
set route_repair 1
# The fourth and fifth routed tops also took a list of edits that sign-off asked for: ten
# buffers at scan inputs that the flow read up to 9 ps too good, mended now that stages are
# extracted as sign-off extracts them, and a delay cell on scan_mode resized for slew, which
# the routed repair's slew round now finds itself.
set route_repair_slew 1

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
