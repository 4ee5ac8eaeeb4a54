# CLOCK TREES
# scan_clk reaches the three clock muxes, and behind each of them the tree of core_clk,
# fc_rx_clk or fc_tx_clk. Clock gates stay where synthesis put them, and the trees behind
# them are balanced with the rest. SLVT buffers keep the FC trees under 350 ps and leave the core
# tree room within the 595 ps that it may take from the top's pin.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL

# FUNCTIONAL CLOCK PORTS
# Port buffering leaves out inputs under case analysis, and the shift tree starts at
# scan_clk, so these three pins drove their clock muxes directly. Each gets a clock buffer
# just inside the core below its pin, ahead of the whole of its own branch.
set core [[ord::get_db_block] getCoreArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach port {core_clk fc_rx_clk fc_tx_clk} {
    set pin_box [lindex [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBoxes] 0]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + $units), [$core yMax] - $units) / double($units)}]
    insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell BUFx4_ASAP7_75t_SL \
        -location [list $x $y] -buffer_name ${port}_port_buffer -net_name ${port}_port
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options

# REPAIR MARGINS
# Setup keeps 10 ps for routing and extraction. Hold keeps 10 ps over the constraints' 8 ps
# uncertainty, since the fast corner's routed wires come out shorter than estimated.
set setup_margin 10
set hold_margin 10
