# CHANGED REGISTERS
# Registers whose next state or enable ECO 1 changes, with their cones taken from the patched
# RTL's netlist. The pause timers' clock gates now open at the end of each programmed quantum,
# while the counts keep their logic. The time left in each quantum and after its end, their clock gate, the step
# added at a quantum's end and PAUSE_QUANTUM are added. The configuration unit's result takes
# the new register in bits 10:0 and the changed bits of ID in bits 1:0, and bits 31:11 keep
# their function.
set eco_changed {
    u_pfc.g_timer[[]*[]].u_gate.u_icg
    u_pfc.g_timer[[]*[]].u_quantum_gate.u_icg
    u_pfc.g_timer[[]*[]].remaining[[]*[]]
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
# New cells are spread over squares of 3.24 um up to this share of their area, old cells counted
set eco_density 0.9
# Fill cells this close to a new cell give way to it, in um
set eco_fill_clearance 3.0
