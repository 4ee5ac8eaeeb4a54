# OUTLINE
# Sized for 58% of the core after the scan swap, port buffers and repair at placement:
# first from the synthesis at CDC_DEPTH 8 (148.5 um high), then cut to the 51.2% that
# placement gave at CDC_DEPTH 4. The partition is taller than wide, so that four of them
# and the SRAM row keep the top near 5:3.
set die_width 94.500
set die_height 131.220
set core_margin 0.540
set target_utilization 0.58

# LAYERS
set signal_layers M2-M5
set pin_layer M5

# PINS
# South edge, west to east: the FC lanes in the neighbour's order, with the FC clocks, resets
# and the scan chains' ends mid-edge. The top's pins for port N lie below these in the same
# order, so that scan ports, which carry 40% of a functional period in that mode too, reach
# the top's pins across the port strip alone.
proc bus_bits {name msb lsb} {
    set bits {}
    for {set i $msb} {$i >= $lsb} {incr i -1} { lappend bits "$name\[$i\]" }
    return $bits
}
set south_pins [concat [bus_bits fc_rx_data 127 0] [bus_bits fc_rx_ctrl 3 0] fc_rx_valid \
                       fc_rx_clk fc_rx_rst_n [bus_bits scan_in 7 0] [bus_bits scan_out 7 0] \
                       fc_tx_rst_n fc_tx_clk [bus_bits fc_tx_ctrl 3 0] [bus_bits fc_tx_data 127 0]]

# North edge, west to east: the encapsulation stream (whose buffer lies west at the top),
# configuration, credit and the core clock mid-edge, then the decapsulation stream.
set north_pins [concat enc_slot_sync enc_valid enc_ready enc_sop enc_eop [bus_bits enc_empty 4 0] \
                       [bus_bits enc_priority 2 0] enc_bad enc_flush enc_flushed \
                       [bus_bits enc_data 255 0] \
                       credit_return [bus_bits port_id 15 0] \
                       cfg_valid cfg_write cfg_ready cfg_rvalid [bus_bits cfg_addr 7 0] \
                       [bus_bits cfg_wdata 31 0] [bus_bits cfg_rdata 31 0] \
                       core_rst_n core_clk scan_clk scan_mode scan_en \
                       [bus_bits dec_data 255 0] \
                       dec_valid dec_ready dec_sop dec_eop [bus_bits dec_empty 4 0]]


# SCAN
# Eight chains, each in one clock domain; the domain's chains share its flops evenly.
# The constraints time scan_in[N] and scan_out[N] on the same clocks.
set scan_chains {core_clk {0 1 2 3 4} fc_rx_clk {5 6} fc_tx_clk {7}}

# CLOCK TREES
# The trees are built in shift mode, where scan_clk passes the three clock muxes, so that
# one tree balances all three domains. Each functional clock then sees its own branch,
# and shift paths between the domains need no more hold buffers than those inside one.
set clock_tree_mode shift
