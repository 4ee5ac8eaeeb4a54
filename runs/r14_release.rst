r14: release 1.0, and a third attempt at the top's global-route overflow
========================================================================

Release run
-----------

Commit 08eb3ea was checked out clean with an empty build folder, and the release was made
from it in four steps, each stage on the pinned thread counts (8 for both levels). The
release runs are ``signoff run signoff/fc_port.toml --release`` and the same for
``fcoe_adapter``, in that order, since the top's levels check reads the partition's verdict.

================================================  ==========  ====  ==========================
step                                              run time    exit  verdict
================================================  ==========  ====  ==========================
``make signoff THREADS=4``                        8,785 s     0     SIGNOFF PASS on both
                                                                    levels, own checks pass
``make handoff THREADS=4``                        348 s       0     25 files present
partition release run (above)                     952 s       0     SIGNOFF PASS (28 checks)
top release run (above)                           4,594 s     0     SIGNOFF PASS (30 checks)
================================================  ==========  ====  ==========================

The last lines of the two release runs:

.. code-block:: text

    SIGNOFF PASS fc_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: ... synth_cells=46888 die_area_um2=1.1669e+05 core_area_um2=1.1593e+05 cell_area_um2=13419
      wire_length_um=1.3896e+06 power_mw=179.24 period_ns=0.88888 setup_slack_ns=0.008648
      hold_slack_ns=0.005072 timed_endpoints=73784 exceptions=7 excepted_endpoints=13 max_delays_ns=0.888
    SIGNOFF PASS fcoe_adapter: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The configuration lists no fault and no extra bench, so the release runs judged the same
checks as ``make signoff``'s runs, which printed the same verdict lines, and gave the same
figures.

During ``make signoff`` an earlier release run of the partition (865 s, SIGNOFF PASS) and
the wide-channel trial below ran beside it, so its run time is longer than r13's 7,161 s.
Both layouts equal r13's: the routed DEFs of both levels are byte-equal to those of r13
(the GDS files differ in their time stamp only). The release runs' reports give
``"release": true`` and list nothing as not run.

Sign-off of each level (the release runs' figures, equal to those of ``make signoff``):

=======================  ==================  ==================
figure                   fc_port             fcoe_adapter
=======================  ==================  ==================
setup slack (SS)         +35.6 ps            +8.65 ps
hold slack (FF)          +9.0 ps             +5.07 ps
shift setup / hold       +2.61 ns / +9.0 ps  +2.28 ns / +5.15 ps
synthesized cells        37,461              46,888
placed cells             45,273              84,784
die area                 12,400.3 um²        116,693.4 um²
cell area                7,503.9 um²         13,419.2 um²
wire length              0.243 m             1.390 m
static IR drop           0.18%               1.27%
port skew                7.4 ps              22.8 ps
power (workload)         8.83 mW             179.24 mW (estimate)
mutants (control)        86.7% (85.0%)       96.7% (80.0%)
line / branch coverage   97.6% / 96.5%       98.2% / 97.4%
all levels' cells        n/a                 196,626
=======================  ==================  ==================

Own checks in ``make signoff``, all pass:

- flat timing: func slow setup +8.65 ps, fast hold +5.15 ps; shift slow hold +26.71 ps,
  fast hold +5.16 ps (177,060 register data pins);
- clock check: core_clk skew 61.2 ps (limit 100), insertion 512.0 ps (limit 595); offsets
  SRAM -80.5, occupancy +58.5, fabric egress -147.6 ps against the ordinary registers'
  mean of 439.6 ps; FC clocks at most 14.1 ps skew and 248.7 ps insertion;
- hold buffers 5.01% (partition) and 2.90% (top); SLVT 924 of 45,273 (2.0%) and 9,106 of
  84,784 (10.7%);
- scan shift: 8 chains in 1,485 cycles and 40 chains in 1,983 cycles; reset X: 62 control
  outputs known at three times;
- floorplan checks of both levels (utilization 58.1% and 53.0% at placement).

CI (``.ci/run``) on commit a78163d, which adds the overflow map and documents to the
release commit, from an empty build folder: 6 of 6 passed in 1,088 s.

Where the overflow sits
-----------------------

The layout of r13 goes to detailed routing with 1,842 global-routing overflows (1,504
after the first pass), which the detailed router clears. The overflow map
(``make overflow-map``, ``scripts/overflow_map.py``: the stage's congestion report by
floorplan region, checked against the stage log's total) places them differently from the
fifth top of r12, where most had sat at the foot of the fabric gap:

==============================================================  =======  ========
region (r13 layout, ``5_1_grt``)                                horiz.   vertical
==============================================================  =======  ========
SRAM row: bank-1 channel of the encapsulation buffer and its    398      469
pin edges (x 98 to 110 um)
SRAM row: bank-2 channel and its pin edges (x 145 to 157 um)    399      289
SRAM row: the rest (the decapsulation buffer's bank-1 channel,  137      35
over the SRAMs)
band between the partitions and the SRAM row                    8        0
partitions, the gaps between them, the pin strip under them     64       43
total                                                           1,006    836
==============================================================  =======  ========

.. image:: ../doc/images/fcoe_adapter_overflow_r13.png

(Overflowed gcells of the r13 layout at global routing, horizontal layers left and vertical
right; drawn by ``scripts/overflow_map.py``.) Nine tenths of it lies in the upper 25 um of the
row (y 240 to 265 um). The nets named in those gcells' records are the encapsulation
buffer's write data: every bank pair takes ``write_data[owner]``, the staged 256-bit cell
of whichever of the four ports owns the pair that cycle (``rtl/enc_buffer.sv``, bank pairs),
so the 1,024 staged bits reach the multiplexers of all four banks. The placer puts the
staging registers and the multiplexers' OA332 cells in the bank-1 and bank-2 channels, and
the nets between the two channels cross the tops of the SRAMs on M6 (for example
``u_enc_buffer.write_data[741]`` at x = 148 um to OA332 inputs at x = 105 um), where the
SRAMs' pins stand, evenly spread up their west or east edge.

Third attempt: wider SRAM channels
----------------------------------

The row leaves 34.9 um unused at each end, over the north-west and north-east corners,
which hold no cells. With ``sram_pair_channel`` at 20 um in place of 12 the pairs use the
row's full width (row ends 2.7 um) and every channel has two thirds more vertical tracks.
The trial was built from the r13 netlist and partition views to global routing, 8 threads:

========================================  ==============  ===============
figure                                    r13 layout      channels 20 um
========================================  ==============  ===============
overflow, first pass / final              1,504 / 1,842   1,188 / 1,202
overflow in the SRAM row                  1,727           457
overflow in the band                      8               634
setup after the clock stage (SS)          +17.84 ps       +8.35 ps
setup at global routing, after repair     -9.89 ps        -56.19 ps
TNS at global routing                     -18.6 ps        -1,791 ps
hold at global routing (FF)               +5.47 ps        +5.45 ps
========================================  ==============  ===============

.. image:: ../doc/images/fcoe_adapter_overflow_wide_channels.png

The channels cleared, but the overflow moved into the band above partition 1 (x 100 to
200 um), on the horizontal layers along the M5 strap columns, because the write data now
spreads further along the row below it. Setup at global routing fell by 46 ps on paths from
``fabric_out_ready`` into the fabric egress pin registers at the foot of the fabric gap:
the data multiplexer ahead of ``u_fabric_tx.pin_data[29]`` stood further up the gap, and
its AO21x2 drove 24.3 fF at a slew of 140 ps into the register. The change was not taken.

Three attempts are now recorded for this class: the M6-M7 adjustment (r13: 1,205 to 472 on
the fifth top's placement), the fabric pins moved into the gap (r13: the foot cleared, the
band filled, 3,705), and the wider channels above. The overflow stays open with its cause:
the write-data crossbar of the encapsulation buffer in the SRAM row's west half. Removing
it would take the crossbar out of the row, for example by writing each port's cell through
a bank multiplexer placed under its own channel with the staged data registered once per
bank pair, which is an RTL change after freeze.
