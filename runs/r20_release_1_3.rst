r20: release 1.3, four RTL repairs in a new layout of both levels
==================================================================

Release 1.3 repairs four RTL defects that a test of release 1.2 at its ports
found. Two finish repairs of run r19 (items 1 and 3 of its table), one was made
by the repair of the TX_CREDIT crossing, and one is the refresh after a lowered
PAUSE_QUANTA that run r19 listed as a weakness. Both levels were laid out again
from synthesis and built by one ``make signoff`` from an empty build folder.
This record gives the repairs with their tests, the layout and the sign-off
figures.

RTL repairs
-----------

Each repair has a run of the top-level bench that failed on release 1.2's RTL
(commit bde03a8) and passes after it, at the bench's default CDC_DEPTH and at
depths 4, 8 and 12 (``make regress-depth``).

====  =======================================  ====================================  ============================================
item  defect                                   repair                                test, result before the repair
====  =======================================  ====================================  ============================================
1     lowering PAUSE_QUANTA below the count    ``pfc`` ends the interval once its    ``pause_quanta_lower``: no PFC frame up to
      of the running refresh interval stopped  count reaches PAUSE_QUANTA and asks   25,000 cycles after the refresh, the
      the refresh until the count wrapped      for one frame an interval             fabric's pause ran out, DEC_DROPPED +35 and
                                                                                     35 of 160 lossless frames lost (default
                                                                                     build and depths 4 and 12)
2     TX_CREDIT written after a core reset,    the core side copies TX_CREDIT until  ``credit_core_reset``: 3 of 9 or 11 frames
      or at power-up, while the FC resets      STATUS shows the link up, and a       left with TX_CREDIT 6 or 8, and with
      were held was never taken                registered hold keeps the transmit    TX_CREDIT 1 frames started with no credit;
                                               side from loading until then          the same 9 of 11 cases failed at both
                                                                                     depths and four seeds, the two link-reset
                                                                                     cases passed
3     after a receive reset that lowered       during the flush the core side gives  ``credit_rx_reset_lower``: the priority
      TX_CREDIT, grants of the old credit let  back every grant it has not used,     held paused only from the 6th waiting frame
      the partition take frames beyond the     over a new Gray count, and the        (depth 4) or the 8th to 10th (depth 12),
      new one                                  transmit side takes them off its      5 or 9 PFC frames released it, and 5 or 9
                                               handed count                          of the ten frames never left after the
                                                                                     transmit reset
4     a response that met a PFC request on an  the reader starts no data frame       ``merge_response_pfc``: 19 of 90 responses
      idle builder waited outside it, and a    while a PFC frame is requested or a   came after a data frame that started once
      data frame started during the            response is valid, while either       they were ready (16 at depth 4, 14 at
      response's first build cycles            waits for the builder or is built,    depth 12)
                                               or until it has left the merge stage
====  =======================================  ====================================  ============================================

Item 1's interval now ends once the count is at or above PAUSE_QUANTA. The
count runs on until the requested frame starts, so a flag asks for one frame an
interval, and a refresh that falls due in the cycle a frame starts asks for
none. ``pause_quanta_lower`` makes six writes (lowered before and after the
count passes the new value, raised) and reports a refresh at most 8 cycles
after a write's response (``refresh_after_write_max``) and intervals at most 8
cycles over PAUSE_QUANTA (``refresh_interval_excess_max``, the build).

Item 2's cause was that after a core reset the link state went from WAIT_REPAY
straight to RUN when both FC domains were up, with no flush, so the copy that
was taken only late in a flush kept its reset value of 3. The copy now follows
the register in every state until STATUS shows the link up, on every way to a
link start, and ``credit_hold`` falls a core cycle after the last copy. The
transmit side loads the copy only after flush and hold have been low for three
of its cycles. The interface specification gives the moment a write is taken
as one software can see: a write followed by a STATUS read whose bit 1 reads 0
is taken at that link start. The transmit side now loads its credit about 16
core cycles and the synchronizer's delay after the link starts rather than with
it.

Item 3: grants handed out before a link reset stayed with the core side through
a receive reset, while the transmit side loaded the lower credit. The core side
now gives back one unused grant a cycle while the port flushes or is released,
through ``u_revoked_count`` (a 4-bit Gray count to ``fc_tx_clk``). Grants the
transmit side handed out before it saw the flush arrive at the core side within
about 20 cycles, and the flush lasts at least 32. A frame the core side took
without a grant keeps its count below zero, so the two ends still match frame
for frame. The crossing check counts 68 Gray-count bits, 40 link-state bits and
5 TX_CREDIT bits (copy and hold) a partition.

Item 4 holds the reader from the control request on, which also closes run
r19's weakness of a data frame starting during a PFC frame's first build cycles
on an idle builder. A data frame chosen by the egress scheduler can therefore
wait up to 8 cycles for each control frame built and sent ahead of it. The
specification now gives 10 cycles from choice to the pins and 8 more for each
control frame that starts on egress ahead of the data frame, and a paused
priority's last frame 24 cycles after the PFC frame's last beat and 8 more for
each control frame between. The egress unit testbench checks that form: its
worst case was 25 cycles from choice, 10 beyond 8 for each control frame. A
copy of ``fabric_tx`` that holds the reader 3 cycles longer fails it with 14.
The top bench's pause check counts the control frames in the same way. The
longest refresh gap of ``pause_rates`` fell from 95 to 87 cycles.

Every run of the top-level bench (25 runs, four of them new), ``make
regress-depth`` (twelve runs at each of depths 4, 8 and 12) and the unit
testbenches of both levels (17 and 5) pass on the RTL of commit aded670.

Layout
------

Both levels were laid out from synthesis with release 1.2's floorplans and
settings. The partition synthesizes to 38,755 cells (release 1.2: 38,530) and
the top to 47,974 (47,765), 26 under the ceiling of 48,000. The top's new
logic is a 16-bit comparison at or above and a flag in ``pfc``, less two
registers in ``fabric_tx``; the growth of 209 cells was not split by module.

The top's route repair stopped with an error on the first layout: a driver's own
pin (``u_fabric_tx.skid_data[11]``, a flop that cannot be sized, driving a scan
input and two gate inputs) was over its slew limit with three of its loads, and
the repair asked for a buffer ahead of the driver's pin. The repair now takes
one action a net, a buffer ahead of every load over the limit or of all loads
where the driver's pin is over it. One buffer cleared the four pins.

==================================  ========  ========  ========  ========  ===============
run                                 4_cts     5_1_grt   overflow  DRC       6_final
                                    setup ps  setup ps                      setup/hold ps
==================================  ========  ========  ========  ========  ===============
partition                           +30.34    +24.04    n/a       0         +47.47 / +9.07
top                                 +18.33    +13.28    458       0         +27.54 / +5.19
==================================  ========  ========  ========  ========  ===============

The top's 458 overflows (global router's count, release 1.2: 617) lie mostly in
the SRAM row again, where the two buffers' data cross the top: by the
congestion report's boxes, 341 lie at 140 um and above, 313 of them in the west
half, 53 in the logic band and 64 at the fabric gap and its pins. The detailed router ends with 0 violations. Both levels were built
twice from the same commit, once by stages in the working build folder and
once by the clean ``make signoff``, and gave the same DEF and the same stage
reports (compared by ``cmp`` and ``diff``). The GDS files have the same length
and differ in 1,710 (top) and 1,248 (partition) bytes, at the records' date
stamps as far as we read them.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` ran in a clean checkout of
commit c90b57e with an empty build folder and ended without error after 3 h 11
min (shared with the runs below): SIGNOFF PASS for the partition (26 checks)
and the top (28 checks), then every own check. In that checkout the lock check
does not apply, since the locked limits are not beside it. Its figures in
``runs/signoff.csv`` equal, for the partition, those of the record run below.

In the working build folder, with the locked limits beside the checkout, the
partition gave SIGNOFF PASS with ``--record`` (27 checks) and with
``--release`` into a folder of its own (28 checks, release true). The top's
first record run there was stopped by the kernel for want of memory while the
clean run's top was being signed off beside it; the top's ``--release`` run
was made there once the clean run had written the top's figures.
It gave SIGNOFF PASS with 30 checks, release true, with the same setup, hold,
power and drop as the clean run.

=================================  ===============  ===============
figure                             ``fc_port``      ``fcoe_adapter``
=================================  ===============  ===============
setup, func SS                     +47.4 ps         +28.1 ps
hold, func FF                      +9.1 ps          +5.2 ps
hold, shift FF                     +9.1 ps          +5.2 ps
setup, shift SS                    +2.60 ns         +2.28 ns
placed cells                       46,382           83,502
wire length                        251.8 mm         1,349.2 mm
power, workload                    9.04 mW          175.21 mW (block)
IR drop, worst rail                0.24%            1.18%
mutants caught (all, control)      86.7%, 80%       96.7%, 70%
lines, branches covered            97.6%, 96.6%     98.2%, 97.5%
=================================  ===============  ===============

The partition's rtl check leaves 141 of 33,509 compare points to 20,000 random
cycles in the record runs, where release 1.2 left 138 of 33,365. In the
partition's release run, made while two other sign-off runs loaded the
machine, it left 762 (among them ``u_credit.owed``), and the run passed.

``make handoff THREADS=4`` then ran in the clean checkout on the clean run's
sign-off folders and ended without error after 1 h 23 min. Its final check
found the 25 view files of both levels present, and none of the four constraint
files sources a file or names the sign-off command's folder. The top's release
run was made in the working build folder so that it did not empty a sign-off
folder that the hand-off was reading.

Own checks
----------

Every own check passes on this layout (``make -k`` of the list that ``make
signoff`` runs, in the clean checkout):

.. code-block:: text

    clock fc_port pass  core_clk    skew   20.0 ps against 80, 7621 sinks
    clock fcoe_adapter pass  core_clk    skew   45.9 ps against 100, 46183 sinks
    clock fcoe_adapter pass  core_clk    insertion  453.5 ps against 595
    clock fcoe_adapter pass  offset sram           -83.5 ps against -80
    clock fcoe_adapter pass  offset occupancy      +62.2 ps against +60
    clock fcoe_adapter pass  offset fabric_egress -157.3 ps against -160
    flat func slow pass  setup wns    28.09   hold wns    20.74 ps
    flat func fast pass  setup wns   214.06   hold wns     5.18 ps
    flat shift slow pass  setup wns  2299.34   hold wns    27.70 ps
    flat shift fast pass  setup wns  2578.97   hold wns     6.08 ps
    hold-area    pass  4.67% against 8% (fc_port), 2.91% against 10% (top)
    slvt         pass  1.7% (fc_port), 6.3% (top) against 25%
    SCAN SHIFT PASS: 8 chains, 1549 cycles (fc_port); 40 chains, 1985 cycles (top)
    RESET X PASS: 62 control outputs known at 3 times
    utilization    pass  59.9% (fc_port), 52.6% (top) against 58% and 52% (within 3 points)

Mutant survivors
----------------

The partition's survivors are release 1.2's (7, 8, 16, 21, 90, 91, 94, 107),
with 91 and 8 caught by its unit testbenches outside sign-off. The top's are 22,
93, 95, 96, 97, 107 and 108, so its control mutants stand at 70%, the limit
(75% in release 1.2). Each new one was rendered into one instance and run
against all 25 bench runs:

- 107 (the reset condition of port 3's ``u_credit_hold_sync`` inverted, so the
  hold never reaches the transmit side) passed every run, since a write made
  while the FC reset is held is copied before the early load anyway. The bench
  run ``credit_core_reset`` now also writes TX_CREDIT once the FC resets end
  and reads STATUS behind it (12 cases, all four ports), and fails on the
  mutant ("port 3 sent 3 of 9 frames with TX_CREDIT 6") at the default depth
  and at depths 4 and 12, while the design passes.
- 97 (bit 7 of port 1's permit count inverted) fails ``shared_headroom``,
  ``pfc_rebuild`` and ``credit_pause`` ("port 1 transmit: Idle inside a
  frame"), outside sign-off's twelve, as release 1.2's 92 did.
- 93 (port 2's TX_CREDIT copy never stops) differs only for a write that lands
  in the 7 to 8 cycles between the link start and the transmit side's load.
  A write reaches the register 13 cycles after its request, a STATUS read
  answers 25 cycles after its request, and a write queued behind a read lands
  14 cycles after the read samples STATUS at the earliest, so no sequence at
  the ports can place a write inside that window after seeing the link up. It
  is judged equivalent at the ports, not proved.
- 22, 95, 96 and 108 (release 1.2's 107) are judged equivalent by reading as in
  run r19.

Weaknesses found
----------------

- A data frame chosen by the egress scheduler now waits for every control frame
  requested before its first beat is read, up to 8 cycles each, and a run of
  configuration responses can hold it for longer. The specification gives the
  bound per control frame.
- The top's control mutants stand at the limit of 70%. The bench runs that
  catch 97 and 107 are outside the twelve that sign-off's mutation runs use.
