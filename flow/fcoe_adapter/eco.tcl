# TIMING ECO
# Setup first, then hold with a small margin for the fast corner's wires; both resize and
# buffer in place, and the driver locks every standing cell before legalization.
repair_timing -setup -skip_cell_moves
repair_timing -hold -hold_margin 5 -skip_cell_moves
