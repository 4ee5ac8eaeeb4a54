# OUTLINE
# The die and core snap to the site (0.054 um) and row (0.27 um) grid
set site_width 0.054
set row_height 0.270
set width [expr {round($die_width / $site_width) * $site_width}]
set height [expr {round($die_height / $row_height) * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# PINS
# FC lanes on the south edge and the core side on the north edge, each group in the order
# of setup.tcl, so that the top's wires to them run straight
set_io_pin_constraint -region bottom:* -group -order -pin_names $south_pins
set_io_pin_constraint -region top:* -group -order -pin_names $north_pins
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
