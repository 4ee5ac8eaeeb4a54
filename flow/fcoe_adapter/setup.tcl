# OUTLINE
# 5:3 with the long side south, sized from placement for 52% over the core less the
# partitions: SRAMs and the top's own cells came to 34,560 um2 at placement, against
# 49,600 um2 of partitions at CDC_DEPTH 4
set die_width 441.000
set die_height 264.600
set core_margin 0.540
set target_utilization 0.52

# LAYERS
set signal_layers M2-M7
set pin_layers {M5 M7}

# HOLD REPAIR
# Most hold buffers pad scan hops (15,980 of 27,070 on the last routed top). The kit's delay
# cells give 1.6 to 1.7 times a BUFx2's delay for each um2 at the fast corner, so repair may
# use them here.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Ends that meet the 5 ps margin get no further padding. The estimates follow the extraction
# from the clock stage on, and the padding took the hold buffers to 10.40% of the cell area
# against the 10% limit on the third routed top.
set hold_padding 0

# PARTITIONS
# Four copies of the port partition stand on the strip of port-buffer rows along the south
# edge, in the order 0 to 3 from the west. Partitions 1 and 2 leave the fabric gap between
# them, and the plain channels 0-1 and 2-3 stay under the 12 um limit.
set partition_master fc_port
set block_lefs [list $build_dir/fc_port/fc_port.lef]
foreach lef $block_lefs { read_lef $lef }
set macro_liberty [dict create SS $build_dir/fc_port/fc_port_SS.lib \
                               TT $build_dir/fc_port/fc_port_TT.lib \
                               FF $build_dir/fc_port/fc_port_FF.lib]
# Beside each view, the partition's register count and mean clock arrival for each clock
set macro_clocks [dict create SS $build_dir/fc_port/fc_port_SS.clocks \
                              TT $build_dir/fc_port/fc_port_TT.clocks \
                              FF $build_dir/fc_port/fc_port_FF.clocks]
set port_strip_height 4.050
set fabric_gap 30.0
set partition_channel 6.0
set partition_halo 0.540

# SRAMS
# One row along the north edge: the encapsulation buffer's four bank pairs in the west
# half, the decapsulation buffer's in the east half. The two SRAMs of a pair are mirrored
# so that their pins face a shared channel for the pair's address, data and read-mux cells.
set sram_master fakeram_256x128
set sram_buffers {u_enc_buffer.* u_dec_buffer.*}
set sram_pair_channel 12.0
# Neighbouring pairs stand this far apart: abutted on the M4 grid, the SRAMs' M4 edges came
# 32 nm apart and broke the M4 spacing rule (7 router violations)
set sram_pair_gap 0.96
set sram_halo 0.540

# PINS
# The south edge only, in the neighbour's order: ports 0 and 1, the fabric and the
# adapter's own pins mid-edge, ports 2 and 3. Each FC pin and each scan pin of a partition's
# chains stands straight below its pin on the partition.
proc bus_bits {name msb lsb} {
    set bits {}
    for {set i $msb} {$i >= $lsb} {incr i -1} { lappend bits "$name\[$i\]" }
    return $bits
}
set fabric_pins [concat [bus_bits fabric_in_data 255 0] fabric_in_valid fabric_in_sop fabric_in_eop \
                        [bus_bits fabric_in_empty 4 0] fabric_in_ready \
                        core_clk core_rst_n scan_clk scan_mode scan_en \
                        [bus_bits scan_in 7 0] [bus_bits scan_out 7 0] \
                        fabric_out_ready [bus_bits fabric_out_empty 4 0] fabric_out_eop fabric_out_sop \
                        fabric_out_valid [bus_bits fabric_out_data 255 0]]

# Partition pin name to the top's pin name for port N; partition N's scan chains are the
# top's chains 8N+8 to 8N+15
proc partition_pin_to_top {pin port} {
    if {[regexp {^fc_(rx|tx)_(clk|rst_n)$} $pin]} { return "$pin\[$port\]" }
    if {[regexp {^fc_(.*)$} $pin -> rest]} { return "fc${port}_$rest" }
    if {[regexp {^(scan_in|scan_out)\[([0-7])\]$} $pin -> name chain]} {
        return "$name\[[expr {8 * $port + 8 + $chain}]\]"
    }
    return ""
}

# SCAN
set scan_chains {core_clk {0 1 2 3 4 5 6 7}}
# The skew schedule's groups, each with its offset, for the order of the chains
set scan_offsets {}
proc clock_offset {group offset patterns} {
    lappend ::scan_offsets $patterns $offset
}
source [file join [file dirname [info script]] clock_schedule.tcl]

# CLOCK TREES
# The partitions take core_clk and scan_clk on pins of their own, so the functional tree
# is built first and the scan clock's after it
set clock_tree_mode func
