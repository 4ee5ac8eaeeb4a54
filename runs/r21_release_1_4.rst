r21: release 1.4, a paused priority's last frame within 24 cycles again
=======================================================================

Release 1.4 repairs one RTL defect that a test of release 1.3 at its ports
found, and corrects one sentence of the specification. The top was laid out
again from synthesis, and both levels were built and signed off by one ``make
signoff`` from an empty build folder. This record gives the defect, the repair
and its test, the layout and the sign-off figures.

The late frame of a paused priority
-----------------------------------

The specification gives 24 core cycles from a received PFC frame's last beat
on ``fabric_in_*`` (L) to the last start of a frame of a paused priority on
fabric egress, counting only cycles with ``fabric_out_ready`` high. The egress
scheduler sees the pause at L + 8 and chooses no frame of that priority from
then on, but a frame chosen before then still left. In release 1.3 the reader
starts no data frame while a control frame is requested or built, and the one
builder builds a PFC frame, a refresh and a response one after the other, about
8 cycles each. A frame chosen just before L + 8 whose first beat was not yet
read therefore waited behind every control frame requested before its read and
then left. Release 1.2 held the reader only from the build's last cycle, and
its frames too waited behind a response built after a PFC frame.

The repair is in the encapsulation buffer's reader. A chosen frame whose first
beat is not yet read goes back to the head of its queue when its priority
becomes paused, and the reader reads no first beat of a paused priority.
Nothing of the frame has been read or released, so the queue is unchanged, and
the scheduler chooses again in the next cycle. A first beat already read
reaches the pins 4 cycles after its read with ``fabric_out_ready`` high, so the
last frame of a paused priority starts by L + 11. The merge order at a frame
boundary (PFC frame, response, data) and the reader's hold are unchanged.

The bench run ``pause_behind_controls`` (new) sends 600 received PFC frames
for one priority q, each with a configuration read of the ID register whose
last beat lies 0 to 11 cycles from the PFC frame's, while every port receives
short frames of q (payload 0 to 188 bytes). In its second half PFC_ENABLE is
0x80 with XOFF_CELLS 0 and PAUSE_QUANTA of 150 to 400, so the adapter's own
refreshes for priority 7 fall due at times unrelated to the traffic. The top
bench's pause check is again the plain 24 cycles, with no allowance for control
frames.

=======================================  ============================================  =============================
build                                    ``pause_behind_controls``                     latest start of a paused frame
=======================================  ============================================  =============================
release 1.3 RTL (commit 654d6a8)         fails, 7 frames late at the default seed,     L + 30 (L + 31 at seeds 1 to 3)
                                         4, 14 and 13 at seeds 1 to 3
repaired RTL                             passes at seeds 0 to 3, and at CDC_DEPTH 4,   L + 11
                                         8 and 12
=======================================  ============================================  =============================

An earlier form of the run saw a frame start at L + 36, behind a data frame in
progress, a refresh and a response. In the repaired design 139 frames of q
still start at L + 8 or later in the run, all by L + 11, and no data frame
starts ahead of a response that was ready at its boundary. Refreshes are
checked against PAUSE_QUANTA + 80 cycles by the bench's refresh check. The
order of a PFC frame ahead of a response at one boundary is checked by
``merge_order`` and ``merge_response_pfc``, not by this run.

The 25 earlier bench runs pass with the restored check on release 1.3's RTL
too, so none of them reached the case. On the repaired RTL all 26 runs of
``make bench``, the 39 runs of ``make regress-depth`` (thirteen at each depth,
``pause_behind_controls`` among them) and the top's five unit testbenches
pass. The egress unit testbench ties the pause inputs low. Its choice-to-pins
check still reads 10 cycles beyond 8 for each control frame ahead, which the
specification keeps for a data frame whose priority is not paused.

Sign-off's twelve bench runs do not include the new run, so its mutation
figures do not count it. A run of sign-off's lock, design, bench and mutants
checks on the repaired RTL with the earlier testbench gave the same survivors
as release 1.3 (22, 93, 95, 96, 97, 107, 108), control mutants at 70%.

The egress gap after a stall
----------------------------

The specification gave 4 to 7 idle cycles between back-to-back frames on the
egress stream. After ``fabric_out_ready`` has been low, the reader has read
ahead into its queue behind the merge, skid and pin stages, and the next frame
can follow the one before it with no idle cycle. The sentence now gives 4 to 7
while ready is high from 6 cycles before the first frame's sop beat is first
offered, and says the gap after a stall can be shorter, down to none. The
design is unchanged.

Layout
------

The partition's sources are unchanged. Its synthesis was run again and gave
the same netlist, so its layout, DEF and views are release 1.3's (the GDS
differs in its date stamps). The top synthesizes to 47,957 cells (release 1.3:
47,974) with its floorplan and settings unchanged.

Both builds of the top, stage by stage in the working build folder and by the
clean ``make signoff``, use 8 threads.

==================================  ========  ========  ========  ========  ===============
run                                 4_cts     5_1_grt   overflow  DRC       6_final
                                    setup ps  setup ps                      setup/hold ps
==================================  ========  ========  ========  ========  ===============
top, release 1.3 (r20)              +18.33    +13.28    458       0         +27.54 / +5.19
top, release 1.4                    +16.60    +11.56    385       0         +9.36 / +4.60
==================================  ========  ========  ========  ========  ===============

The worst setup path, at the flow's final report and at sign-off, is the input
budget from ``fabric_out_ready`` to the enables of the fabric egress pin
registers (``u_fabric_tx.pin_data[240]``), through the buffer tree that
drives their 265 enables. It is a path of the top's own placement and not of
the repaired logic, which stands in the egress reader. Global routing ends
with 385 overflows (release 1.3: 458) and the detailed router with 0
violations. By ``make overflow-map`` 323 of the overflows lie in the logic
band between the partitions and the SRAM row (155 at x 150 to 200 um), 35 in
the pin strip under the partitions and 18 in the SRAM row, where release 1.3
had most of them (341).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a clean checkout of
commit 60df984 with an empty build folder and ended without error after 2 h 42
min (shared with the runs below): SIGNOFF
PASS for the partition (26 checks) and the top (28 checks), then every own
check. In that checkout the lock check does not apply, since the locked limits
are not beside it. The partition's figures equal the recorded ones of release
1.3, so only the top's changed in ``runs/signoff.csv`` (commit 057c3ce). Its
DEF files of both levels are byte for byte those of the working build folder.

In the working build folder, with the locked limits beside the checkout, the
partition gave SIGNOFF PASS (28 checks) and SIGNOFF PASS with ``--release``
into a folder of its own (28 checks, release true). The top's first run there,
on release 1.3's recorded figures, passed 29 checks and failed only the record
check (wire length 1,305.4 mm against 1,349.2 mm recorded). The top's
``--release`` run there, on commit 057c3ce with the clean run's figures, gave
SIGNOFF PASS with 30 checks, release true, with the same setup, hold, power
and drop as the clean run.

=================================  ===============  ===============
figure                             ``fc_port``      ``fcoe_adapter``
=================================  ===============  ===============
setup, func SS                     +47.4 ps         +12.5 ps
hold, func FF                      +9.1 ps          +5.1 ps
hold, shift FF                     +9.1 ps          +5.1 ps
setup, shift SS                    +2.60 ns         +2.29 ns
placed cells                       46,382           83,128
wire length                        251.8 mm         1,305.4 mm
power, workload                    9.04 mW          174.36 mW (block)
IR drop, worst rail                0.24%            0.96%
mutants caught (all, control)      86.7%, 80%       96.7%, 70%
lines, branches covered            97.6%, 96.6%     98.0%, 97.3%
=================================  ===============  ===============

The rtl check leaves 141 of the partition's 33,509 compare points and 73 of
the top's 51,906 to 20,000 random cycles (release 1.3: 141 and 65), the
top's mostly in the fabric ingress CRC engine. The top's mutation run gave the
survivors of release 1.3 (22, 93, 95, 96, 97, 107, 108).

``make handoff THREADS=8`` then ran in the clean checkout on the clean run's
sign-off folders and ended without error after 1 h 13 min. Its final check
found the 25 view files of both levels present, and none of the four constraint
files sources a file or names the sign-off command's folder. The top's release
run was made in the working build folder, so that it did not empty a sign-off
folder that the hand-off was reading.

Own checks
----------

Every own check passes on this layout, in the clean run and in the working
build folder alike (``make -k`` of the list that ``make signoff`` runs):

.. code-block:: text

    clock fc_port pass  core_clk    skew   20.0 ps against 80, 7621 sinks
    clock fcoe_adapter pass  core_clk    skew   49.6 ps against 100, 46183 sinks
    clock fcoe_adapter pass  core_clk    insertion  491.2 ps against 595
    clock fcoe_adapter pass  offset sram           -69.1 ps against -80
    clock fcoe_adapter pass  offset occupancy      +65.4 ps against +60
    clock fcoe_adapter pass  offset fabric_egress -145.3 ps against -160
    flat func slow pass  setup wns    12.54   hold wns    22.18 ps
    flat func fast pass  setup wns   208.51   hold wns     5.12 ps
    flat shift slow pass  setup wns  2301.14   hold wns    30.64 ps
    flat shift fast pass  setup wns  2586.05   hold wns     6.18 ps
    hold-area    pass  4.67% against 8% (fc_port), 2.66% against 10% (top)
    slvt         pass  1.7% (fc_port), 5.8% (top) against 25%
    SCAN SHIFT PASS: 8 chains, 1549 cycles (fc_port); 40 chains, 1985 cycles (top)
    RESET X PASS: 62 control outputs known at 3 times
    utilization    pass  59.9% (fc_port), 52.6% (top) against 58% and 52% (within 3 points)

The fabric egress offset stands 14.7 ps from its declared -160 ps, inside the
15 ps allowed but with little room. The SRAM offset is -69.1 ps against -80.

CI
--

``.ci/run`` passed 9 of 9 on commit 42604e4 from an empty build folder in
1,708 s, above the aim of 20 minutes.

Weaknesses found
----------------

- The top's setup slack fell from +28.1 to +12.5 ps with the new placement.
  The worst path is the ``fabric_out_ready`` input budget into the pin
  registers' enables, not the repaired logic.
- A data frame whose priority is not paused still waits for every control
  frame requested before its first beat is read, up to 8 cycles each. The
  specification gives that bound.
- The new run is outside sign-off's twelve, so the control mutants stay at the
  limit of 70%.
