r18: ECO 1 on release 1.1's routed top, and release 1.2
======================================================

ECO 1 times a received pause quantum at the port's rate (PAUSE_QUANTUM at 0x4C,
ID 0xFC0E0002; specification, review rows E1 to E8 and the patch in r17). This
run placed and routed the patch on release 1.1's routed top (commit 0838298,
rebuilt by make) until it met routing and timing, and signed the ECO'd top off.
The figures below come from the stages and runs named, all on one build folder
that holds release 1.1's build.

Where the patch goes
--------------------

Run r17 placed the new cells beside the pause timers, in the logic band over
partition 2's west end, and detailed routing did not close there. This run
tried the band again and then moved the patch out of it. All rows use the
1,204-cell patch (the next quantum worked out a quantum ahead) unless they say
otherwise; "repair" is the ECO stage's repair of the new cells on placement
estimates.

==========================================  =========================  ============  ===============================
placement                                   repair buffers (design,    incremental   detailed route
                                            setup)                     overflow
==========================================  =========================  ============  ===============================
band, density 0.65, fill cleared around     27, 677                    1,914         stalled at 7,104 after 9 rounds
the new cells                                                                        (DRT-9984)
same, 944-cell patch (time left only)       54, 486                    842           7,437, stopped
band, density 0.65, 12 pins a square um     not run                    not run       stopped at placement: the new
                                                                                     cells went to the rows 5 to
                                                                                     15 um above port 2
channels, fill cleared around the new       909, 1,131                 406           0 violations; setup -400.76 ps
cells                                                                                on extraction
channels, all fill removed                 1,010, 1,172               353           0 violations; routed repair:
                                                                                     setup +11.01, hold +5.52 ps
same, 980-cell patch (this release)        771, 1,123                 478           0 violations
==========================================  =========================  ============  ===============================

In the band the violations lay on 12 x 8 um at x 234 to 246 um, y 146 to
154 um, where the patch had put 528 cells in place of the release's 216 (many
of them eight-input AO332 and OA332 gates): shorts and end-of-line spacing on
M2, M4 and M6 between standing nets that the router could not fit. The band's
tracks are 40 to 50% full in the release, measured on its routed wires by
10 um squares.

The two channels between the SRAM pairs above the timers and the configuration
unit (x 191.3 to 203.3 um and 237.7 to 249.7 um, between the enc_buffer bank 3
and dec_buffer bank 0 pairs) are nearly empty from y 202 um up: 1 to 30% of
their rows hold cells, and the release's wires fill 2 to 19% of their tracks.
The patch now goes there (``eco_regions`` in flow/fcoe_adapter/eco1.tcl), at
most 60% of each 3.24 um square's area and 12 pins a square um, old cells
counted, kept 1.5 um off the SRAMs' pins. The price is distance: the channels
lie 30 to 80 um from the timers, and the ECO stage's repair put 1,783 buffers
on the final patch's nets.

With fill cleared only around the new cells, the final legalization of the ECO
stage moved 939 of repair's buffers up to 73 um, since the release's fill took
every other gap, and the extracted setup fell to -400.76 ps through the timers'
clock gate enables. The ECO stage now removes all of the release's fill and the
fill stage fills every gap again (ECO1_FILLER_*).

Faults found on the way
-----------------------

- The equivalence target (``make eco-equiv``), run on the channel layout with
  fill cleared around the new cells, stopped with ``candidate-undriven-net``:
  ``net60362``, a new flop's scan input, had no driver. The patch had taken the
  nearest copy of a buffered signal from a hold buffer that the sweep then
  removed. 32 nets had lost their driver that way, or because the sweep did not
  count the new cells, the rewired pins and the bridged scan link of the
  removed quantum toggle as loads of standing nets. Both are fixed, and the ECO
  stage now stops on a touched net without exactly one driver. On the old
  patch's edits that check failed with the 32 nets; after the first fix (the
  nearest copy) it still named 3 (``_037466_``, ``_050299_`` and ``net54351``,
  the bridged scan link), and after the second it passed.
- The routed repair stage first read the release's cell names as a Tcl list,
  which drops the backslashes of escaped names, and took 32,951 cells as the
  patch's: repair then inserted 6,455 hold buffers on standing nets in a trial
  of the stage. Names are now split on spaces.

- The ``[frozen]`` except list first named clock gates with '?' for their
  brackets and registers without the mapper's suffix; sign-off matches '*'
  only, and its listed item fails on a pattern that matches no change. The
  list (written by scripts/eco_frozen.py) now takes '*', keeps the suffix open,
  leaves out a pattern that another covers, and gives the eight timers' new
  clock gates one pattern.
- The own equivalence job named the top's FC clock ports as clocks, which feed
  only the black-boxed partitions: the checker refused it
  (golden-lacks-named-port). Without them it ended undecided (exit 2: no
  relation found between the registers), and again in two hand-edited runs of
  the job that named ``core_rst_n`` as the reset (4 cycles) and then also
  ``unset_registers: chosen_after_reset``. The proof stays open
  (signoff/pending); sign-off's own equiv (final netlist against the patched
  RTL's synthesis) and rtl (against the patched RTL) checks pass.

The patch
---------

The first sign-off run of the channel layout failed its size check: the
patched RTL synthesized to 48,260 cells (buffers and ties aside) against the
ceiling of 48,000, 1.5 times the 32,000 planned; release 1.1 has 46,888. The
patch was cut: the time left in the current quantum keeps only its whole
cycles and whether it is whole (its fraction decides nothing before the
quantum ends: 4 registers a timer in place of 11), and the next quantum's sum
is a plain 8-bit add in place of carry select. The patched RTL now synthesizes
to 47,995 cells (sign-off's size check). The patched bench (twelve runs with
``pause_rates``), the five unit benches, the CDC_DEPTH regression and a check of
330 (quantum, count) pairs against ceil(n x quantum) passed on it.

The final patch as the ECO stage writes it (build/eco1/patch.txt), before
repair: 171 changed registers, 151 added (142 scan flops and 9 clock gates), 1
removed (``u_pfc.tick``), 20 rewired pins, 119 gates reused by signature (14 of
them through an inverter).

=========  =====  =======  =========  =====  =======
kind       added  removed  kind       added  removed
=========  =====  =======  =========  =====  =======
SDFH       142    1        INV        199    13
ICG        9      0        AO32       103    4
AO21       96     0        FA         64     0
OA332      64     66       OA22       42     9
AND2       38     2        OR2        31     0
AND3       23     2        OA211      22     3
NAND2      18     1        AND4       15     6
AND5       15     11       NOR2       13     0
OR3        13     4        AO332      12     0
XNOR2      12     0        AO331      8      0
AOI21      8      0        OA21       8      3
XOR2       7      0        OAI22      5      0
OA331      4      2        OAI21      3      5
OA33       2      0        AO221      1      0
OA222      1      4        OR4        1      0
OR5        1      0        BUF        0      32
HB1        0      26       total      980    194
=========  =====  =======  =========  =====  =======

The ECO stage's repair then added 1,783 buffers (771 for slew and length, 1,123
for setup, 111 taken out again) and 26 hold buffers, and put 5 standing cells
that it had moved back in their places. The routed repair
(flow/eco1_repair.tcl) added 110 hold buffers and 46 buffers ahead of register
pins under the 5.5 ps hold floor, and resized 68 of the patch's cells.

Timing and overflow
-------------------

The ECO's routed repair first ran with the release's 5 ps margins: the
configuration unit's read path kept +2.69 ps once its nets were routed again,
and standing scan links held +5.04 ps of hold, both under release 1.0's
figures. Its own margins (flow/fcoe_adapter/eco1_repair.tcl: setup 15 ps, a
hold floor of 5.5 ps at which a register pin gets a buffer ahead of it, standing
nets too) closed both. Repair had also moved five standing cells by up to
0.2 um in the ECO stage, which [frozen] placement forbids: they are put back
before the new cells are legalized.

=====================================  ===========  ===========  ====================
figure (top)                           release 1.0  release 1.1  release 1.2 (ECO 1)
=====================================  ===========  ===========  ====================
setup, SS, flow's final stage          n/a          +35.61 ps    +10.21 ps
hold, FF, flow's final stage           n/a          +5.10 ps     +5.52 ps
flat timing, func slow setup           n/a          +35.58 ps    +10.32 ps
flat timing, func fast hold            n/a          +5.12 ps     +5.47 ps
flat timing, shift fast hold           n/a          +7.02 ps     +7.02 ps
global-route overflow (own stage)      1,842        579          478 (incremental)
global route of the whole placement    n/a          578          791
from scratch
=====================================  ===========  ===========  ====================

Release 1.0 signed off at +8.65 ps (SS) and +5.07 ps (FF); sign-off's own
figures for release 1.2 are under Sign-off below. The global-route overflow of
release 1.2 is that of the ECO's incremental global route, which keeps the
release's routes of the standing nets, routes the patch's 3,398 nets and
reroutes their neighbours for 50 rounds; the detailed router followed it to 0
violations. Routing the whole ECO'd placement from scratch with the release's
settings gives 791, against 578 for release 1.1's own placement by the same
method; that measure is listed in signoff/pending.

Paths that the ECO made worse, endpoint by endpoint over the flat top
(``make eco-slack-changes``, functional mode; the full list is
runs/r18_slack_changes.txt, generated by that target):

- Setup (SS): 7,106 of 119,435 endpoints lost over 0.5 ps (2,146 gained). 60
  of them end under +50 ps: 22 bits of the configuration unit's read result
  (``u_config.result_data[*]``, ``result_error``: the read path now passes the
  new PAUSE_QUANTUM bits in the SRAM channel; worst ``result_data[5]``,
  +111.45 to +11.19 ps), the encapsulation buffer's ``next_cell[0]`` to ``[4]``
  (+37.80 to +27.10 ps at worst), two write-data pins of SRAM
  ``u_dec_buffer.g_bank[3].u_bank.u_high`` (``wd_in[126]`` +67.59 to +43.70 ps,
  ``wd_in[91]`` +72.42 to +49.02 ps), and 31 fabric egress pin registers
  (``u_fabric_tx.pin_data[*]``, about 2 ps each; worst +44.42 ps). The new
  registers' worst is +10.32 ps (``u_pfc.g_timer[7].remaining_whole``).
- Hold (FF): 2,299 endpoints lost over 0.5 ps (4,108 gained). 44 end under
  +10 ps, all scan inputs (worst ``u_fabric_rx.desc_entry[7]``, +18.59 to
  +5.55 ps; then register-file fields of ``u_config.g_entry[*]`` and the pause
  timers' and refresh counter's scan links, +5.83 ps and up). No endpoint is
  under release 1.1's +5.12 ps.

Own checks on the ECO'd top (``make -k eco-checks``; the release's checks on a
folder whose top is the ECO's layout):

==============================  ==========================================================
check                           result
==============================  ==========================================================
flat timing, 4 sessions         pass: func slow setup +10.32, fast hold +5.47; shift slow
                                hold +32.78, fast hold +7.02 ps (177,483 register pins)
clock check                     FAIL: core_clk skew 113.5 ps against 100 (release 1.1:
                                53.0), the latest sinks being the timers' new registers in
                                the SRAM channel (``u_pfc.g_timer[0].following[2]`` at
                                520.8 ps); insertion 520.8 ps against 595; FC clocks and the
                                three offsets pass (SRAM -88.8, occupancy +60.3, fabric
                                egress -158.4 ps)
hold buffers                    pass: 2.85% of standard-cell area against 10%
SLVT share                      pass: 8.3% of instances against 25%
scan shift                      pass: 40 chains, 2,028 cycles, 0 mismatches
reset X (patched RTL)           pass: 62 control outputs known at 3 times
floorplan checks                5 of 7 pass (keep-outs, channels, orientation, pins,
                                layers); utilization counts the final layout's fill (95.4%
                                against 52%), and the chain item's clock trace ends inside
                                the built tree: both are written for the placement stage
==============================  ==========================================================


Metal-only version
------------------

A metal-only ECO can only rewire cells that the base layers already hold. This
change would have needed, as spares placed before the base-layer tape-out: 142
scan flops (SDFH), 9 clock gates, and 829 gates of the kinds in the table above
(199 inverters, 103 AO32, 96 AO21, 64 full adders, 64 OA332, 42 OA22, 38 AND2,
31 OR2 and the rest), plus the buffers that their distance needs. At the ECO
stage's repair, on cells 30 to 80 um from their loads, that was 1,783 buffers;
spares beside the timers would need far fewer, but the band there had no room
for the patch's wires (above). A spare-cell plan for a later base-layer release
that covers a change of this size therefore sets aside about 150 scan flops, 10
clock gates and 850 logic gates in these proportions, with the routing room
that they need, near the units that a field change is most likely to touch.

Sign-off
--------

``signoff run signoff/fcoe_adapter_eco1.toml --record`` on the final layout
(build of release 1.1's commit with the ECO stages of commit 0fb024b; 5,485 s,
beside CI and the own checks): SIGNOFF FAIL, 29 of 30 checks passed, failed:
clocks. 19 figures were written to runs/signoff.csv (not compared).

.. code-block:: text

    PASS  frozen       7 of 7 items passed
    PASS  slack        36 of 36 items passed
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 102.94 ps (at most 60), u_pfc.g_timer[5].remaining_whole$_DFFE_PP_/CLK; 90 of 15809 pins over
            fail slew/shift/TT: 102.94 ps (at most 60), u_pfc.g_timer[5].remaining_whole$_DFFE_PP_/CLK; 90 of 15809 pins over
    PASS  goals        9 of 9 items passed
    SIGNOFF FAIL fcoe_adapter_eco1 (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, faults, record

=================================  ===================================================
figure                             release 1.2 (ECO 1), sign-off
=================================  ===================================================
setup (SS) / hold (FF)             +10.33 ps / +5.47 ps, both modes (release 1.0:
                                   +8.65 / +5.07; release 1.1: +35.89 / +5.12)
frozen figures                     2,950 cells added, 194 removed, 0 resized, 0 moved,
                                   5,480 nets rerouted (goals: 3,430, 194, 0, 0, 6,100)
synthesized cells                  47,995 (ceiling 48,000)
placed cells, cell area            86,348; 13,358 um² (release 1.1: 83,592; 13,061 um²)
wire length                        1.415 m (release 1.1: 1.345 m)
power (workload, estimate)         178.17 mW, of it 135.12 mW in the partitions and
                                   SRAMs (release 1.1: 177.97 mW)
IR drop                            0.83% (5.80 mV)
port skew                          21.4 ps
mutants, coverage                  96.7% (control 80.0%); lines 98.2%, branches 97.5%
=================================  ===================================================

The failed item has one cause: the eight new clock gates stand in the SRAM
channels with their registers, take the clock from leaves 30 to 80 um away and
drive their registers with no clock buffer, which the ECO's repair leaves alone.
The own clock check sees it as skew (113.5 ps). A cure is a clock buffer on each
gate's clock input and output, or the gates beside the leaves they take the
clock from, in another round of the ECO and its sign-off; this run had no time
for a whole one. A trial of the routed repair stage with a BUFx12f behind each
of the nine new clock gates, placed at the middle of its registers, ended with
setup at -10.62 ps at the slow corner on the stage's extraction
(``u_pfc.step[0]`` into ``u_pfc.g_timer[1].following[9]``: the registers behind
the gates now take their clock earlier), so it was not kept and was not signed
off; its slew was not measured. The next round should balance the gates'
registers against the step register, for example by giving the step register
the same buffered clock, before sign-off. The miss stands in signoff/pending.

The partition's release run was repeated on this tree
(``signoff run signoff/fc_port.toml --release``): SIGNOFF PASS, 28 checks. CI
(``.ci/run``) passed 10 of 10 on commit 31e7790 from a clone with an empty build
folder (about 1,060 s, beside the sign-off run). Not run: one clean ``make
signoff`` of the release commit, ``make handoff`` of the ECO'd top, and the
release runs of the top and of the ECO configuration.
