# CHANGED REGISTERS
# Registers whose next state or enable ECO 1 changes, with their cones taken from the patched
# RTL's netlist. The pause timers' clock gates now open at the end of each programmed quantum,
# while the counts keep their logic. The time left in each quantum (its whole cycles, and
# whether it is whole) and after its end, their clock gate, the step added at a quantum's end
# and PAUSE_QUANTUM are added. The configuration unit's result takes
# the new register in bits 10:0 and the changed bits of ID in bits 1:0, and bits 31:11 keep
# their function.
set eco_changed {
    u_pfc.g_timer[[]*[]].u_gate.u_icg
    u_pfc.g_timer[[]*[]].u_quantum_gate.u_icg
    u_pfc.g_timer[[]*[]].remaining[[]*[]]
    u_pfc.g_timer[[]*[]].remaining_whole
    u_pfc.g_timer[[]*[]].following[[]*[]]
    u_pfc.step[[]*[]]
    u_config.pause_quantum[[]*[]]
    u_config.g_top_gate[[]7[]].u_gate.u_icg
    u_config.result_data[[][0-9][]]
    u_config.result_data[[]10[]]
    u_config.result_error
}

# Each added register stands beside an existing one, whose clock, scan enable and chain it
# joins: a timer's time left beside its count, a timer's new clock gate beside its other one,
# the step beside the pause state, PAUSE_QUANTUM beside PAUSE_QUANTA, and the new register's
# clock gate beside that of PFC_ENABLE
set eco_donors {
    u_pfc.g_timer[[]*[]].remaining* u_pfc.g_timer[{}].count[0]
    u_pfc.g_timer[[]*[]].following* u_pfc.g_timer[{}].count[1]
    u_pfc.g_timer[[]*[]].u_quantum_gate* u_pfc.g_timer[{}].u_gate.u_icg
    u_pfc.step* u_pfc.paused[0]
    u_config.pause_quantum* u_config.pause_quanta[0]
    u_config.g_top_gate[[]7[]]* u_config.g_top_gate[6].u_gate.u_icg
}

# PLACEMENT
# New cells go to the two channels between SRAM pairs above the timers and the configuration
# unit (x 191.3 to 203.3 and 237.7 to 249.7 um), from y 202 um, kept 1.5 um off the SRAMs'
# pins. The release left them nearly empty: 1 to 30 % of their rows hold cells, and its wires
# fill 2 to 19 % of their tracks, against 40 to 50 % in the band below. Placed in the band
# itself (run r17), the patch overfilled its tracks there: at a density of 0.9, and still at
# 0.65 and with pins held to the band's median, detailed routing stalled at 7,000 to 20,000
# violations on 12 x 8 um beside port 2's pins.
set eco_regions {
    {192.8 202.0 201.8 262.0}
    {239.2 202.0 248.2 262.0}
}
# Within them, new cells are spread over squares of 3.24 um up to this share of their area,
# old cells counted, and up to this many pins a square um (the band's median is 11.7)
set eco_density 0.6
set eco_pin_density 12
# Squares with a gcell that the release's global routing left over capacity take new cells
# only to this share
set eco_crowded_density 0.45
# Rounds of the incremental global route against overflow, as many as the release's own
set eco_congestion_iterations 50
