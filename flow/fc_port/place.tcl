# DENSITY
# The partition is sized for 58% of its core in cells after synthesis; scan flops, port
# buffers and repair come on top, so the placer spreads to a little more.
set place_density 0.68

# SCAN
set synchronizer_pattern {*.stage\[*}
