# SKEW SCHEDULE
# clock_offset GROUP OFFSET_PS INSTANCE_PATTERNS: the clock pins of every instance whose
# name matches a pattern (Tcl string match on the flattened name, whose brackets the
# database keeps escaped, so the patterns leave them to a wildcard) are clocked OFFSET_PS
# from the 500 ps insertion of ordinary core_clk registers at the slow corner. The flow
# builds the offsets after the tree, and the offset check holds each group within 15 ps.

# SRAM clock pins
# Read data crosses the bank-pair mux to the far port's dec_* boundary register in one
# cycle (655 ps against 516 ps on the write side), so the SRAMs are clocked early.
clock_offset sram -80 {
    {u_dec_buffer.g_bank*.u_bank.u_*.u_ram}
    {u_enc_buffer.g_bank*.u_bank.u_*.u_ram}
}

# Occupancy counts
# Each queue's count is updated and compared with its thresholds in one cycle, so the
# counts are clocked late, behind their own clock gates.
clock_offset occupancy +60 {
    {u_dec_buffer.u_queues.g_occupancy.g_queue_count*.count*}
}

# Fabric egress pins
# The fabric output delay leaves 458.88 ps from the core_clk port for clock-to-output
# and the route to the pins, so the pin registers are clocked early.
clock_offset fabric_egress -160 {
    {u_fabric_tx.pin_*}
    {u_fabric_rx.pin_in_ready*}
}
