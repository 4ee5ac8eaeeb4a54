r19: release 1.2, eight RTL repairs in a new layout of both levels
==================================================================

Release 1.2 carries ECO 1's change (PAUSE_QUANTUM, ``ID`` 0xFC0E0002) in the RTL
itself and repairs eight defects that a test of release 1.2's ECO'd design at
its ports found. Both levels were laid out again from synthesis. This record
gives the repairs with their tests, the layout runs that decided the floorplan
change, and the sign-off figures.

RTL repairs
-----------

Each repair has a run of the top-level bench or a unit testbench that failed on
the RTL before it and passes after it. "Depths" are the CDC_DEPTH copies of
``make regress-depth``.

====  =======================================  ====================================  ============================================
item  defect                                   repair                                test, result before the repair
====  =======================================  ====================================  ============================================
1     the partition took frames beyond its     ``credit_ctrl`` hands the core side   ``credit_pause``: priority held paused only
      transmit credit, outside the buffer's    one grant a frame of credit beyond    from the 5th waiting frame (depth 4), 7th
      occupancy                                those it holds, over a Gray count;    (8), 9th (12). ``credit_reset``: 3 to 5 of
                                               ``dec_ready`` admits a frame only     ten waiting frames never left after a
                                               with a grant                          transmit reset
2     shared pause headroom short by a         headroom counts the smallest frames   ``shared_headroom``: DEC_DROPPED +1 with the
      full-size frame started at the end of    to the deadline and a full-size       PFC frame 83 to 85 cycles after the flood
      the response window                      frame then (84 cells); SHARED_XOFF    (1 to 3 of 4 cases a run)
                                               resets to 88
3     PFC frame behind a configuration         a PFC request takes the builder from  ``merge_order``: response at 69, data at 73,
      response and a data frame                a response not yet taken; the reader  PFC at 142; refresh 106 to 128 cycles after
                                               holds while either waits              due; 30 lossless frames dropped in input C
4     TX_CREDIT taken across bit by bit at     a core-side copy taken late in the    ``fc_port_credit`` (unit, random-resolution
      link start                               flush and held until the next one;    synchronizers): 3 to 10 mixed loads a run
                                               the transmit side loads three cycles  (credits 1, 2, 5, 8 to 11, 13 to 15 for 3
                                               after flush falls                     or 12)
5     a bad frame lost in the buffer counted   DEC_DROPPED counts only a lost frame  ``drop_counts``: DEC_DROPPED +1 beside
      twice                                    that ends good                        FAB_FCS_ERR, FAB_LEN_ERR or FAB_DROPPED for
                                                                                     each of five frames
6     a transmit gap beyond the minimum at     ``fcs_check`` keeps ready with one    ``tx_gap``: 2 words beyond the minimum at
      depth 4                                  beat waiting (a sixth slot), and the  depth 4, 0 at 8 and 12
                                               framer uses a permit as it arrives
7     a waiting PFC frame not rebuilt while    rebuilt also while the merge stage    ``pfc_rebuild``: a PFC frame pausing the
      egress stalled                           stalls, never in the cycle it is      priority, then one releasing it
                                               taken
8     STATUS showed the link up before the     STATUS bits 1 and 2 also need 16      ``status_core_reset``: RX_DROPPED +1, the
      partition took frames                    cycles of the running state           frame never reached egress
====  =======================================  ====================================  ============================================

The cause of item 6 was the ready rule of ``fcs_check``: it dropped
``dec_ready`` for a cycle after every beat, each drop cost the top's reader its
bank-pair slot, and a port then got a beat every 3 to 7 cycles instead of every
2. At depth 4 the transmit FIFO then emptied behind a frame and its "full"
permit had to cross back before the next frame could start.

The first form of item 1's grants clamped both counts at zero. The item 4 unit
testbench found the fault: a frame that starts on the partition's decapsulation
input in the two cycles before ``dec_ready`` falls takes no grant at the core
side but is counted at the transmit side, so the two counts drifted apart, the
core side's 4-bit count wrapped, and after a TX_CREDIT change at link start the
transmit side held more grants than credit while the core side had none. The
port then stopped with 8 frames waiting and every R_RDY returned (seeds 2 to 4
of the unit testbench). Both counts are now signed and take every start. The
unit testbench passes at every seed.

Every run of the top-level bench (20 runs), ``make regress-depth`` (eight runs at
each of depths 4, 8 and 12, ``tx_gap_excess_cycles`` 0 at each) and the unit
testbenches of both levels (14 and 5) pass on the final RTL (commit 2d714ad).

Floorplan: the skid register's valid bit
----------------------------------------

The first layout of the repaired RTL (fc_port of commit f94f7bd, top of
commit cba3035) missed setup after the clock tree:

.. code-block:: text

    4_cts_tree slow  setup wns  -1575.59 tns -1740808.83
    4_cts      slow  setup wns   -296.72 tns   -67763.63
    5_1_grt    slow  setup wns   -238.10 tns   -46662.79     overflow 1,185

     time                 point
    434.65 ^ u_fabric_tx.skid_valid$_SDFF_PP0_/CLK
    518.38 ^ u_fabric_tx.skid_valid$_SDFF_PP0_/QN
    790.23 ^ rebuffer69527/Y          11 buffers down to the foot of the gap and back
   1066.38 v rebuffer27956/Y          10 buffers
   1531.61 ^ u_fabric_tx.stage_data[138]$_DFF_P_/D      slack -296.72

``skid_valid`` selects the pin stage's 256 data multiplexers and takes
``fabric_out_ready``. The merge stage's new control logic (a PFC grant that
must not meet the cycle a control frame is taken) also reads it, and the placer
moved the register from 41 um to 144 um up the fabric gap. The repair after the
clock tree then buffered its wire to the multiplexers in the south into the
merge stage's paths. The floorplan now holds ``skid_valid`` in the fabric pin
registers' region. With that alone the tree stage ended at +17.71 ps and global
routing at +1.83 ps with 250 overflows.

==================================  ========  ========  ========  ========  =========
top run                             4_cts     5_1_grt   overflow  DRC       6_final
                                    setup ps  setup ps                      setup/hold
==================================  ========  ========  ========  ========  =========
ECO 1's RTL folded, no repairs      +23.96    n/a       496       0         +34.82 / +5.19
repairs, first layout               -296.72   -238.10   1,185     stopped   stopped
skid_valid held at the foot         +17.71    +1.83     250       not run   not run
same, partition with signed grants  +16.40    +11.82    617       0         +24.56 / +4.98
==================================  ========  ========  ========  ========  =========

The last row is the released layout. Its 617 overflows (global router's count)
lie again mostly in the SRAM row (416 of 587 in the congestion report at the
west pairs' channels), where release 1.1's 579 were. The previous row's 250 came
from a placement of the same top RTL with the partition before its last repair,
whose timing views moved the placement. The detailed router ends with 0
violations.

The partition's layout (commit 2d714ad): 38,530 synthesized cells, flow setup
+44.24 ps (SS), hold +8.17 ps (FF), shift hold +3.59 ps (FF). The top
synthesizes to 47,765 cells against the ceiling of 48,000, after 127 registers
were taken out of ``config_unit`` and ``fabric_tx`` (the repairs alone would have
ended at 47,967).

Sign-off
--------

The partition's sign-off (``--record``) gave SIGNOFF PASS with 27 checks and
wrote its figures to ``runs/signoff.csv``. The top's first run gave 28 of 29
checks and failed the levels check: the partition's run had been given its
build folder as an absolute path outside the project, as in run r11, so its
report named no GDS that the top could match. The partition was run again
through the project's ``build`` link, with ``--release``: SIGNOFF PASS, 28
checks, release true. The top's levels check then passed alone (``--only
levels``), and the top was run whole again with ``--record`` (below).

The top's first run counted only the top's own power (142.37 mW), since the
partitions' figures come from their own passing runs. Its figures went into
``runs/signoff.csv`` and were replaced by the second run's.

=================================  ===============  ===============
figure                             ``fc_port``      ``fcoe_adapter``
=================================  ===============  ===============
setup, func SS                     +46.7 ps         +26.8 ps
hold, func FF                      +8.2 ps          +5.0 ps
hold, shift FF                     +5.4 ps          +5.0 ps
setup, shift SS                    +2.65 ns         +2.30 ns
placed cells                       47,307           84,751
wire length                        244.1 mm         1,309.4 mm
mutants caught (all, control)      86.7%, 80%       96.7%, 75%
lines, branches covered            97.6%, 96.6%     98.2%, 97.5%
=================================  ===============  ===============

The partition's rtl check, with ``[[retimed]]`` naming only
``u_rx_front.u_crc.delay_valid[1]`` and ``[2]``, passes with 138 of 33,365
compare points left to 20,000 random cycles because the proof does not decide
them: 77 in the transmit and decapsulation CRC engines, 24 in the encapsulation
word stage, and 37 in the receive CRC checker (its engine's partial sums and
state, and ``shared_good``).

Own checks
----------

Every own check passes on this layout (``make -k`` of the list that ``make
signoff`` runs):

.. code-block:: text

    clock fc_port pass  core_clk    skew   25.8 ps against 80, 7600 sinks
    clock fcoe_adapter pass  core_clk    skew   42.2 ps against 100, 46100 sinks
    clock fcoe_adapter pass  core_clk    insertion  494.9 ps against 595
    clock fcoe_adapter pass  offset sram           -77.5 ps against -80
    clock fcoe_adapter pass  offset occupancy      +64.4 ps against +60
    clock fcoe_adapter pass  offset fabric_egress -168.8 ps against -160
    flat func slow pass  setup wns    26.78   hold wns    24.69 ps
    flat func fast pass  setup wns   215.74   hold wns     4.97 ps
    flat shift fast pass  setup wns  2593.90   hold wns     5.26 ps
    hold-area    pass  5.88% against 8% (fc_port), 2.66% against 10% (top)
    slvt         pass  2.3% (fc_port), 8.8% (top) against 25%
    SCAN SHIFT PASS: 40 chains at the top, 8 in the partition
    RESET X PASS: 62 control outputs known at 3 times
    utilization    pass  59.5% (fc_port), 53.0% (top) against 58% and 52% (within 3 points)

The partition's ``core_clk`` skew is now held to 80 ps (it measures 25.8 ps).

Mutant survivors of the partition
---------------------------------

Sign-off's mutation runs use the twelve bench runs that the design descriptions
list. Of the partition's survivors, 91 (``state == RUN`` stuck at 1 in
``dec_admit``) now fails the TX_CREDIT unit testbench, which offers a frame
during a held link-reset flush ("dec_ready high for 999 cycles and 2 of 2 beats
taken while the flush was held"). Mutant 8 hits one of four copies of the FCS
result write. Copies 0 and 1 fail the transmit path unit testbench, copy 3 can't
be reached (at most three last beats fit the check's six slots), and copy 2
passed every run until the transmit path unit testbench sent sixteen smallest
frames behind a full-size one. It now fails there ("19 FCS errors counted, 5
sent"). The others were judged by reading: 7 (a counter's clock gate always on:
the count adds zero while it would be closed), 16 (a FIFO entry written at the
falling edge with the data of the next rising edge, before the pointer moves),
21 (``in_frame`` read only after the drain resets the pipeline), 90 (the
framer's head entry is always a frame start between frames), 94 (``stage_empty``
is masked by ``stage_eop`` wherever read) and 107 in its last copy (the last slot
has no shift path). None of these is proved.

Mutant survivors of the top
---------------------------

The design's assertions catch 92 and 109 at once, but sign-off's mutation runs
judge behaviour alone, so each was run as a rendered mutant with assertions off.
92 (bit 7 of port 1's permit count inverted) lets the framer start a frame
before its last entry is stored. It fails ``shared_headroom``, ``pfc_rebuild``
and ``credit_pause`` ("port 1 transmit: Idle inside a frame"), which are outside
sign-off's twelve runs, and now also the transmit path unit testbench (four
20-word frames whose last beat comes 200 cycles late). 109 (``link[3]`` dropped
from port 3's close) passed all 20 runs, since none sends a port-3 frame after a
port-3 drop. The new bench run ``bad_between_good`` (two good frames, one with a
CRC error and four good ones on every port) fails on it ("excess frames: read
00000004, expected 00000000"). 22 (a partition's scan clock inverted in its
clock mux) shows only in shift mode, whose RTL chains are not stitched. 95, 96
and 107 pass all 21 runs as rendered mutants and are judged equivalent by
reading: an orphan beat frees nothing once the flush has cleared the open
frame's map, words between a frame's end and the next SOF are dropped by the
receive FIFO, and a region's spare cell never runs out while a port holds at
most 27 of its 32 cells.

Weaknesses found
----------------

- Lowering PAUSE_QUANTA while a priority is paused delays the next refresh by
  up to 65,536 cycles, because the running interval ends only when its count
  equals the new value (a write of 1000 about 2,020 cycles into a 3,000 interval
  put the next PFC frame 66,544 cycles later). The interface specification
  states the behaviour. It is not repaired in this release.
- A TX_CREDIT write in the short window between the flush's copy and the link
  start is taken only at the next link reset. After a link reset that lowers
  TX_CREDIT, grants handed out before it stay with the core side, so the
  partition may hold up to the old credit's frames once.
- A frame in progress on transmit is not cut with EOFni at an FC reset of its
  port: at a receive reset it is sent to its EOF, at a transmit reset it is cut
  by Idles without an EOF, and EOFni is sent only when the core side goes away.
  The specification states this behaviour.

Not done
--------

- The top's ``--release`` run, which needs a whole run after the record run.
- One clean ``make signoff`` from an empty build folder: both levels were built
  by ``make`` in one folder over several calls, on content equal to commit
  2d714ad's.
- ``make handoff`` was stopped before the top's two constraint files and the
  final check of the files: the partition's thirteen views and the top's layout,
  abstract, netlists, timing views and parasitics were written.
