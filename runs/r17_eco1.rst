r17: ECO 1 on release 1.1's routed top (not closed)
===================================================

ECO 1 times a received pause quantum at the port's rate (PAUSE_QUANTUM, ID
0xFC0E0002). The specification, its review (rows E1 to E8) and the RTL patch
landed. The patch was placed and routed on release 1.1's routed top four times,
and no ECO'd layout passed routing and timing together. Release 1.1 stays the
signed-off design. The figures below come from the runs named, all on the
build of release 1.1's commit.

The patch
---------

The flow dumps the release's database, reads the patched RTL's netlist and
copies the changed registers' input cones. A gate whose function and inputs
match a gate of the database reuses its output, at first by structure and then
by signature, and a signature match is kept only where both cones depend on at
most 20 registers and agree on every assignment of them. Added flops become
scan flops and join the chain after a register beside them. Dead gates are
swept, and the new cells are placed over a density grid with every standing
cell locked.

=====================================  ===========  ===========  =============
RTL version                            cells added  swept        added flops
=====================================  ===========  ===========  =============
timers reworked, all result bits       1,580        882          99
result bits 10:0 only                  1,352        549          99
count logic kept, second clock gate    1,116        198          111
same, with signature matches           944          198          111
next quantum worked out a quantum      1,204        199          199
ahead (following)
=====================================  ===========  ===========  =============

Routing and timing
------------------

- 1,580 cells, clustered: the router left 1,545 violations after 38 rounds
  (LEF58 end-of-line keep-out 762, shorts 257), nearly all at the pause timers.
- 944 cells over the density grid (0.9): detailed routing closed with 0
  violations, but setup missed by 708.47 ps at the slow corner (TNS -20.28 ns)
  and hold by 8.61 ps at the fast corner. The worst path runs from the step
  register through a chain of full adders into the time left (slews up to
  490 ps on cells that no repair had sized).
- 1,204 cells, with the next quantum worked out a quantum ahead so that no
  adder stands between the end of a quantum and the time left: repair of the
  new cells alone on placement estimates took setup from -567.40 to +4.91 ps
  and hold to +3.65 ps (fast). Its incremental global routing left 1,841
  overflows at the timers, and its detailed routing started at about 20,000
  violations. The run was stopped there at the end of the session.

Global-route overflow
---------------------

Global routing of a whole placement from scratch, with the release's layer
settings, gives 578 on release 1.1's final placement (579 recorded in its
stage). The ECO'd placements gave 675 (1,116 cells), 673 (944 cells) and 818
(1,204 cells). In the 944-cell case only 24 of the overflow tracks lie on the
patch's nets, so the difference is spread over the band above the partitions.

Open
----

- No ECO'd top is routed clean with timing met, so its sign-off, the
  equivalence proof, the own checks on the ECO'd top and release 1.2 were not
  run. The sign-off configuration has no except list yet.
- On the last RTL version the patched testbench (the eleven locked runs and
  ``pause_rates``), the top's unit testbenches and the CDC_DEPTH regression
  passed, and sign-off's lock, design, bench, mutants and coverage passed on the
  ECO configuration (mutants 29 of 30, control 16 of 20, no survivor in
  ``pfc`` or ``config_unit``; ``pfc`` fully covered). The unit checks of a
  write accept an effect up to 9 cycles late, since the next quantum is worked
  out a quantum ahead.
- The overflow figure is above 579 in every trial.
