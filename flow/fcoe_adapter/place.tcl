# DENSITY
set place_density 0.62

# SCAN
set synchronizer_pattern {*.stage\[*}
