First synthesis of both levels
==============================

Both levels were synthesised at the slow corner in three thresholds, with
registers kept by name and polarity.

::

  fc_port (CDC_DEPTH 8)
    [FLOW-040] 40025 cells, 12875 of them registers, area 6781.0; the clock of
    889 ps is missed by 14 ps, at core_clk
    latest path u_regs.g_counter[1].value[0] to u_regs.g_counter[1].value[31]
  fcoe_adapter (partitions as black boxes)
    [FLOW-040] 58897 cells, 16603 of them registers, area 31734.2 (22,472 um2
    of it SRAMs); the clock of 889 ps is missed by 1 ps

Decisions
---------

- The partition is 40,025 cells against the planned 24,000, so ``CDC_DEPTH``
  was set to 4, the accepted depth nearest the plan. Its size limit (72,000
  synthesised cells) holds either way.
- The outlines were sized from this run for the utilization targets: the
  partition grew from the planned 77 x 93 um to 94.5 x 148.5 um (58%), and the
  top from 360 x 216 um to 461 x 277 um (52%), keeping 5:3.
- The top was over its ceiling of 48,000 cells: see ``r03_top_area.rst``.
- The counter adder in ``port_regs`` is the partition's longest path; it met
  at placement (``r04_first_placement.rst``) and was left as it is.
