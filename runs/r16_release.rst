r16: release 1.1
================

Release 1.1 is commit 0838298. It keeps release 1.0's RTL and changes the top's
floorplan, the partition's clock summary, the measures that read it, and the
hand-off constraints. Its top reaches detailed routing with 579 global-routing
overflows against 1,842 and signs off with setup +35.89 ps against +8.65 ps.

Fabric pin gates
----------------

On the released layout the top's worst path ran from ``fabric_out_ready`` into
the fabric egress pin registers (``u_fabric_tx.pin_data[15]``, -9.89 ps at
global routing, +8.65 ps at sign-off). The registers stood in their region at
the foot of the fabric gap, but the gates that feed their data inputs did not.
The path at global routing of a rebuild of release 1.0 (same layout as r13):

.. code-block:: text

     fanout   cap    slew   delay    time
                                    813.53 v fabric_out_ready (in)
          5   4.94  18.95   26.53   872.89 ^ remap68094/Y (AND2x4_ASAP7_75t_SL)
         30  22.37  26.99   24.82   897.71 ^ rebuffer27813/Y (BUFx12f_ASAP7_75t_SL)
         31  20.92  26.34   27.96   925.68 ^ rebuffer27819/Y (BUFx12f_ASAP7_75t_SL)
         24  16.91  22.35   27.05   952.73 ^ rebuffer27818/Y (BUFx12f_ASAP7_75t_SL)
         25  19.08  24.83   25.44   978.17 ^ rebuffer27824/Y (BUFx12f_ASAP7_75t_SL)
         22  20.03  25.93   28.78  1006.96 ^ rebuffer27827/Y (BUFx12f_ASAP7_75t_SL)
          1  16.85  98.25   58.88  1065.83 ^ _066658_/Y (AO21x2_ASAP7_75t_SL)
                                   1082.28 ^ u_fabric_tx.pin_data[15]/D   setup 51.22   slack -9.89

The select fanned out through a chain of five buffers, and the last gate of the
data input drove 16.85 fF of wire into the register at a slew of 98 ps, which
also raised the register's setup time to 51 ps. The floorplan now puts every
gate that feeds only one pin register's data input (776 gates) into the
registers' region. With the gates beside their registers, the repair built the
select's fan-out as a tree of two levels (an INVx8 into buffers of fanout 19),
and the same path in the routed layout of this release reads:

.. code-block:: text

                                    822.27 v fabric_out_ready (in)
          3   5.95  21.74   25.70   878.93 ^ remap59179/Y (AND2x4_ASAP7_75t_SL)
          8  13.12  19.92   12.20   891.13 v _057671_/Y (INVx8_ASAP7_75t_SL)
         19  22.33  23.56   27.10   918.23 v rebuffer27548/Y (BUFx12f_ASAP7_75t_SL)
         19  15.78  28.52   32.32   950.55 v rebuffer27545/Y (BUFx6f_ASAP7_75t_SL)
          1   0.66  24.65   72.22  1022.77 v _066726_/OA332x1
          1   0.56  12.55   27.35  1050.12 v _066727_/AO21x1
                                   1050.15 v u_fabric_tx.pin_data[38]/D   slack +42.89

The path is no longer among the top's 238 worst. The placement moved as a whole
with the change: the encapsulation buffer's staging registers and multiplexers
settled lower in their channels, and the SRAM row's overflow cleared.

=========================================  ================  ================
figure (top)                               release 1.0       release 1.1
=========================================  ================  ================
overflow, first pass / final               1,504 / 1,842     582 / 579
overflow in the SRAM row                   1,727             53
overflow in the band                       8                 432
overflow in the pin strip                  89                75
setup at global routing (SS), after repair -9.89 ps          +12.54 ps
hold at global routing (FF)                +5.47 ps          +5.50 ps
setup / hold after the routed repair       +3.65 / +5.09 ps  +35.61 / +5.10 ps
global-route wire length                   1.622 m           1.579 m
sign-off setup (SS) / hold (FF)            +8.65 / +5.07 ps  +35.89 / +5.12 ps
sign-off wire length                       1.390 m           1.345 m
cell area                                  13,419 um²        13,061 um²
power (workload, estimate)                 179.24 mW         177.97 mW
synthesized cells                          46,888            46,888
=========================================  ================  ================

.. image:: ../doc/images/fcoe_adapter_overflow_r16.png

(Release 1.1 at global routing, drawn by ``scripts/overflow_map.py``.) The 579
left lie mostly in the band between x 100 and 200 um and x 300 and 350 um. The
nets of the overflowed band gcells are the two buffers' data crossing the middle
of the top: the decapsulation readers' data to ports 0 and 1 and the data of
ports 2 and 3 to the encapsulation staging registers, the flows that r15 found
set by the west-east split of the SRAM row. A further trial held the staging
registers of ports 2 and 3 over their own partitions, so that their data would
cross west over the SRAMs: the row's edge at x 330 to 343 um then had to pass
2,860 nets and global routing stopped with 26,643 overflows. The detailed
router clears the 579 (0 violations at sign-off).

Clock summary
-------------

The routed trim measured the partitions' registers by pin arrival plus the
partition's clock summary, and the flat clock check measured them about 10 ps
later. The summary was timed with the scan mode free and an ideal transition at
the clock pin. Core_clk's mean reads 5.0 ps later in the functional mode, and
another 6.9 to 9.4 ps later at the 30 to 42 ps transitions the top gives its
partition pins. The summary now holds each clock's mean in its own mode at pin
transitions 0 to 100 ps, and the trim, the skew-schedule report and the scan
clock balance read it at the transition each pin sees. On a trial top at the
clock stage the two measures then agreed on every group offset within 0.1 ps
(SRAM -67.3, occupancy +43.9, fabric egress -145.2 against -145.3 ps), with
1.2 ps left in common on every register, whose cause was not found. The trim,
which had aimed at the full offset to make up the difference, stops again
within half a buffer's step (11.7 ps) of its offset. In this release it added
one round of 32 buffers to the occupancy counts (+35.6 to +58.9 ps by its own
measure).

Hand-off constraints
--------------------

``make handoff`` now writes each level's SDC per mode from a timing session
that reads the level's constraints with the sign-off command's port-budget
procedures, on the hand-off netlist, partition views and sign-off extraction,
and writes every delay as a number with the register clock pin it counts from
(``-reference_pin``). A second session reads the written file alone, and its
timing report at every corner must equal the first line for line. The step
fails on a file that sources another or names the sign-off command's folder.

Release run
-----------

Commit fb6ebde was checked out clean with an empty build folder and built with
``make signoff THREADS=4`` (7,054 s). The partition gave SIGNOFF PASS (28
checks). The top passed 29 checks and failed the record of its figures, which
had moved with the layout (cell area 13,061 against 13,419 um², setup +35.89
against +8.65 ps, wire length 1.3445 against 1.3896 m), and make stopped before
the own checks. On the same build we then ran the top's sign-off with
``--record`` (5,751 s, SIGNOFF PASS, 16 figures written to runs/signoff.csv and
the record not compared) and the own checks with ``make -k`` of the list that
``make signoff`` runs last (1,929 s, all pass). Commit 0838298 adds the renewed
runs/signoff.csv and documents to fb6ebde and changes no other input of the
build, so the build folder was kept for the rest, checked out at 0838298:

================================================  ==========  ====  ==========================
step                                              run time    exit  verdict
================================================  ==========  ====  ==========================
``make signoff THREADS=4`` (fb6ebde)              7,054 s     2     fc_port PASS; top FAIL on
                                                                    the record only
top sign-off with ``--record``                    5,751 s     0     SIGNOFF PASS (29 checks)
own checks (``make -k``)                          1,929 s     0     all pass
``make -j 6 handoff THREADS=4``                   3,190 s     0     25 files; each SDC read
                                                                    alone times as its
                                                                    constraints
partition release run                             1,550 s     0     SIGNOFF PASS (28 checks)
top release run                                   5,524 s     0     SIGNOFF PASS (30 checks)
================================================  ==========  ====  ==========================

The release runs are ``signoff run signoff/fc_port.toml --release`` and the
same for ``fcoe_adapter``. They wrote to folders of their own (``--out``), so that
``make handoff``, which ran beside them, read the sign-off reports and
extraction of the runs above. The partition's default report, which the top's
levels check reads, was that of ``make signoff``. Both release reports give
``"release": true`` and list nothing as not run, and their figures equal those
of the runs above. The last line of the top's release run:

.. code-block:: text

    SIGNOFF PASS fcoe_adapter: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks: flat timing func slow setup +35.58 ps, fast hold +5.12 ps, shift slow
hold +32.80 ps, fast hold +7.02 ps (177,060 register data pins); clock check
core_clk skew 53.0 ps (limit 100), insertion 502.3 ps (limit 595), offsets SRAM
-89.8, occupancy +58.5, fabric egress -158.3 ps against the ordinary registers'
mean of 439.5 ps, FC clocks at most 14.1 ps skew and 248.6 ps insertion; hold
buffers 5.01% (partition) and 2.84% (top); SLVT 924 of 45,273 (2.0%) and 6,647
of 83,592 (8.0%); scan shift 8 chains in 1,485 cycles and 40 chains in 1,983
cycles; reset X 62 control outputs known at three times; floorplan checks of
both levels (utilization 58.1% and 52.6%).

Sign-off of the top (the ``--record`` run): setup +35.89 ps (SS), hold +5.12 ps
(FF), shift +2.28 ns / +5.12 ps, IR drop 0.75% VDD and 0.83% VSS (1.07% and
1.27% in release 1.0), port skew 19.1 ps (22.8), 83,592 placed cells, 0 DRC and
router violations, power 177.97 mW (estimate). The partition's figures equal
release 1.0's.

CI (``.ci/run``) on commit fb6ebde from an empty build folder: 7 of 7 passed in
847 s.
