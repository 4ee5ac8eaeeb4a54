Top timing closure
==================

The second routed top (r11) missed setup by 83 ps. Its clock stage had met with
margin, and global routing lost it. This record follows the runs that found the
causes and closed the top's timing. Figures are the flow's own at the slow
corner for setup and the fast corner for hold, unless a sign-off run is named.

Wire estimates
--------------

We timed the second routed top's own databases three ways, with the same
netlist:

=============================  ===============  ================  ===========
reading                        worst setup ps   core_clk latency  one register
                                                at most, ps       (cfg_valid)
=============================  ===============  ================  ===========
global routes, platform RC     -162.6           694.5             681.8
global routes, extraction      -120.7           541.8             491.5
rules
routed, extracted (SPEF)       -83.0            547.4             493.9
=============================  ===============  ================  ===========

On the platform's layer values the global routes read up to 188 ps more clock
insertion than the extraction at some registers. Repair on them then worked on
skews that were not there: it added 10,567 shift-mode hold buffers, many of
them in setup-critical paths, and resized cells on false setup misses. From the
extraction's rules the estimates fell within 3 ps of the extraction. The top's
estimates now follow those rules from the clock stage on (commit 7a25dce), and
the clock trunks are routed on M4 to M7, as the tree was built for.

Runs that failed
----------------

- With the extraction's rules at placement as well, repair buffered 10,252 more
  nets and global routing overflowed at the mouth of the channel of
  ``u_enc_buffer.g_bank[1]`` (1,664 nets across 1,445 tracks). The placement
  keeps the platform's values.
- Two more runs failed global routing at the same place. Their fabric egress
  pin registers stood in the channel between partitions 0 and 1, and
  ``fabric_out_ready``'s path took 412 ps against 290. A region at the foot of
  the fabric gap was made for them, and had no effect.
- The cause: the scan swap recreates each flop after the floorplan has made the
  placement groups, and the new flops had left their groups. The
  boundary-register bands that r11 describes had therefore never held a
  register, and r11's figures came from layouts without them. The swap now
  keeps each flop's group (commit ab49acd).
- With the groups in effect, the bands held the encapsulation buffer's write
  data registers above their partitions, though they feed every bank pair's
  SRAMs: setup missed by 1,126 ps at placement. The bands were taken out
  (commit 72c0035). The fabric pin region stays.

RTL changes
-----------

- Design review F7: ``fabric_in_ready``'s register loads from the top's reset
  synchronizer, and the top's logic takes its reset one register later.
  ``core_rst_n`` has a shortest pulse of four cycles in the interface (commit
  73fd60e). The bench followed the interface, and the calendar's offer
  assertion, which a reset of several cycles tripped, opens its window only 15
  cycles after reset (commit 8103877).
- ``fabric_tx`` has a skid register between its merge stage and its pin stage,
  so that ``fabric_out_ready`` loads the pin stage alone (commit 88bc179). On
  the failed runs the ready pin had run through the merge stage's clock gate
  (-103 ps) and data select (-164 ps).

Both pass the bench (11 of 11 runs) and the unit benches.

Third routed top
----------------

The flow of commit 72c0035, on the RTL of commit 88bc179, was run twice side by
side, with and without the kit's delay cells free for hold repair:

=====================  ==========  =========  ==========  ========  ========  =====  ===========
run                    stage       setup SS   hold FF     shift     overflow  DRC    hold
                                                          hold FF                    buffers
=====================  ==========  =========  ==========  ========  ========  =====  ===========
delay cells            clock       +18.65     +5.02       n/a       n/a       n/a
                       global      -17.79     +6.35       +8.99     2,432     n/a
                       final       -4.16      +5.58       -2.23     n/a       0      10.40%
no delay cells         clock       +26.19     +5.08       n/a       n/a       n/a
                       global      -27.46     +11.88      +17.35    2,970     n/a
                       final       -6.99      +11.71      +17.35    n/a       0      12.31%
=====================  ==========  =========  ==========  ========  ========  =====  ===========

The worst path in both runs was ``fabric_out_ready`` to a fabric pin register,
with the last gate's output slew at 95 ps. The hold-buffer area was mostly the repair's padding of ends that met hold
narrowly, which the hold repair now leaves out at the top (commit 3f64d90). The
last misses are repaired on the extracted layout by a stage of its own (commit
11903c4): shift hold first, then functional setup and hold, with the standing
cells locked, and the changed nets routed again. The fourth routed top is the
flow of commit 11903c4 from the same placement:

=====================  ==========  =========  ==========  ========  ========  =====  ===========
run                    stage       setup SS   hold FF     shift     overflow  DRC    hold
                                                          hold FF                    buffers
=====================  ==========  =========  ==========  ========  ========  =====  ===========
fourth routed top      clock       +28.15     +5.02       n/a       n/a       n/a
                       global      -17.37     +4.58       n/a       1,205     n/a
                       routed      +0.28      +0.03       -7.12     n/a       0
                       repaired    +8.32      +5.15       +5.15     n/a       0
                       final       +8.32      +5.15       +5.15     n/a       0      2.58%
=====================  ==========  =========  ==========  ========  ========  =====  ===========

The routed repair changed 28 cells. A trial of it on the delay-cell layout had
mended a shift miss with a delay cell on a fabric input, which cost 142 ps of
functional setup once routed, so the stage takes no delay cells.

Sign-off on the fourth routed top
---------------------------------

A whole run (81 minutes) gave SIGNOFF FAIL with 25 checks passed. Two of the
three failed checks, ir and clocks, failed only on their pending rows, under
which nothing failed any more (IR drop 0.85%, port skew 32.1 ps). Excerpt::

  OPEN  slack        34 of 36 items passed
        fail hold/func/FF: -0.003911 ns (at least 0),
        u_dec_buffer.g_reader[2].output_data_n[117]$_DFF_P_/QN to
        u_config.cfg_wdata_n[114]$_DFF_P_/SI; 10 of 36059 endpoints miss
  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 4 pins over; worst rebuffer16/A 0.3293 ns (at most 0.32)
  PASS  crossings    4 of 4 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed

Setup met at +11.0 ps. The ten hold misses are scan inputs of ``u_config``,
where the flow read +5.2 ps. The slew miss is the net of ``scan_mode`` to the
clock mux, which placement repair drove with a delay cell. The routed repair
now takes a list of edits that sign-off asked for on this layout: one buffer
ahead of each of the ten scan inputs, and the driver resized (commit 9a7bd41).
The fifth routed top is the fourth with those edits (39 cells changed): setup
+8.25 ps, hold +5.15 ps in both modes, no router violation.

A whole run on the fifth routed top (75 minutes) gave SIGNOFF PASS, 29 checks
passed. Excerpt::

  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  crossings    4 of 4 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF PASS fcoe_adapter: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record

==========================  =========================
figure                      value
==========================  =========================
setup slack, slow           +12.6 ps
hold slack, fast            +0.1 ps
shift setup slack, slow     +2.43 ns
IR drop                     0.85%
port skew                   32.1 ps
power, whole adapter        174.9 mW (estimate)
mutants                     96.7% (control 80%)
lines and branches          98.2% and 97.4%
placed cells, top           82,891
wire length                 1,404 mm
==========================  =========================

The partition, run again on the final RTL and the same layout, gave SIGNOFF
PASS (27 checks). The top's routed repair and fill of this layout were run by
their make commands outside make, on 10 threads; the stages before them ran on
8. The hold slack of +0.1 ps leaves no margin.

Own checks
----------

On the fourth routed top:

======================  ===============================================  ======
check                   figure                                           result
======================  ===============================================  ======
flat timing func SS     setup +11.0 ps, hold +21.2 ps                    pass
flat timing func FF     setup +199.1 ps, hold +5.2 ps                    pass
flat timing shift SS    hold -14.5 ps (partition 1's outputs)            fail
flat timing shift FF    hold -30.4 ps (TNS -852 ps), partition 1's and   fail
                        0's outputs into ``u_config`` and the
                        encapsulation buffer
core_clk across levels  skew 61.0 ps, insertion 465.3 ps                 pass
FC clocks               skew at most 13.7 ps, insertion at most 249 ps   pass
offset, SRAM            -86.7 ps against -80 ps                          pass
offset, occupancy       +39.2 ps against +60 ps                          fail
offset, fabric egress   -149.2 ps against -160 ps                        pass
hold buffers, top       3,946 buffers, 2.58% against 10%                 pass
hold buffers, fc_port   4,959 buffers, 5.01% against 8%                  pass
SLVT share              top 9.2%, fc_port 2.0%, against 25%              pass
scan shift              40 chains at the top, 8 in fc_port               pass
reset, unknown start    62 control outputs known at three times          pass
======================  ===============================================  ======

On the fifth routed top the own checks gave the same results: flat timing func
slow setup +12.6 ps and fast hold +5.2 ps (pass), shift hold -12.8 ps slow and
-29.9 ps fast (TNS -826 ps) across partition 1's outputs (fail), core_clk skew
61.8 ps and insertion 464.4 ps, offsets SRAM -87.3, occupancy +38.6 (fail) and
fabric egress -149.8 ps, hold buffers 2.59% (3,956), SLVT 9.2%, and every one of
the 40 chains shifts.

Trials that were taken back
---------------------------

- A delay cell at each partition's ``scan_clk`` pin and a buffer ahead of each
  occupancy count's clock gate, from the fourth top's placement: the occupancy
  offset came to +68.3 ps and setup to +16.4 ps, but the fabric egress offset
  to -145.0 ps, and flat shift hold moved from the partitions' outputs to their
  inputs (-50.7 ps slow from ``scan_in`` into the chains' first registers), the
  delay cell giving twice the delay we had counted on at its load.
- The same with delay cells on the partitions' scan inputs too and a hold margin
  of 12 ps in the routed repair: the repair changed 3,768 cells and setup fell
  from +17.4 to -154.5 ps once they were routed. With the margin at 5 ps and
  slew and capacitance repaired within 10% of their limits, it changed 1,917
  cells and setup fell to -157.0 ps, on paths from the partitions.

RTL freeze
----------

The runs of this record call for no further RTL change. RTL freeze is declared
at commit 88bc179.
