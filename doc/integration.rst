Plentywood-FCOE integration notes
=================================

The switch holds six ``fcoe_adapter`` blocks, each a hard macro with four
hardened ``fc_port`` partitions, 16 SRAMs and every pin on its south edge. Ports
and protocols are in the interface specification.

Release 1.4 is a new layout of the top (run r21). Its RTL is release 1.3's
with one repair in the encapsulation buffer, and the partition's layout is
release 1.3's, built again from the same sources. The outline, the pins, the
SRAM row and the power grid are release 1.1's. Sign-off figures and the own
checks below are release 1.4's (run r21). Sections that give a figure of
release 1.3 (run r20), release 1.2 (run r19), release 1.1 (run r16, commit
0838298) or release 1.0 (run r14, commit 08eb3ea) say so: those tables were not
measured again on the new layout, and the layout's figures differ from them by
the amounts a new placement gives. The routed stages are extracted by
OpenROAD, with the same rules as sign-off.

Release 1.4
-----------

What software and the switch see, against release 1.3:

- No frame of a paused priority starts on fabric egress later than 24 cycles
  after the received PFC frame's last beat, counting only cycles with
  ``fabric_out_ready`` high, whatever PFC frames and responses meet it. A
  chosen frame whose first beat is not yet read when its priority becomes
  paused goes back to its queue until the pause ends. In the bench the last
  such frame started 11 cycles after the PFC frame's last beat.
- The merge order at a frame boundary (PFC frame, response, data) and the
  refresh bound of 80 cycles are unchanged.
- After ``fabric_out_ready`` has been low, the first gap between back-to-back
  egress frames can be shorter than 4 idle cycles, down to none. Releases 1.0
  to 1.3 behave the same; the specification now says so.
- No register, port, pin or timing budget of the block changes, and ``ID``
  still reads 0xFC0E0002.

Release 1.3
-----------

What software and the switch see, against release 1.2:

- A write that lowers PAUSE_QUANTA below the cycles already counted in the
  running refresh interval ends that interval at once, and each interval asks
  for one PFC frame.
- TX_CREDIT is taken at every link start after an FC reset, also when a core
  reset or power-up came with it. The value taken is the one the register holds
  in the cycle from which STATUS bits 1 and 2 read 1, and the transmit side
  loads it a few ``fc_tx_clk`` cycles later.
- After a link reset that lowers TX_CREDIT, the partition takes frames from the
  top only within the new credit, so frames waiting for it count towards the
  pause thresholds from the first one.
- A PFC frame or configuration response requested before a data frame's first
  beat is read goes ahead of that frame, also while it is being built. A data
  frame therefore reaches ``fabric_out_*`` within 10 cycles of the egress
  scheduler's choice and 8 more for each control frame ahead of it. In release
  1.3 a frame of a paused priority held in this way can start later than the
  specification's 24 cycles after the PFC frame's last beat, by up to 8 cycles
  for each control frame between. Release 1.4 meets the 24 cycles.
- No register, port, pin or timing budget of the block changes, and ``ID``
  still reads 0xFC0E0002.

Release 1.2
-----------

What software and the switch see, against release 1.1:

- ``ID`` (0x00) reads 0xFC0E0002, against 0xFC0E0001 in releases 1.0 and 1.1.
- ``PAUSE_QUANTUM`` (0x4C, RW, 11 bits with 8 fraction bits, reset 0x200 =
  2.0 core cycles) holds one received pause quantum (512 bit times) in core
  cycles. Program 0x5C3 for a 100 Gb/s Ethernet port, 0x2E2 for 200 Gb/s and
  0x171 for 400 Gb/s. A received pause of n quanta then lasts ceil(n x quantum)
  core cycles.
- SHARED_XOFF resets to 88 cells, the pause headroom of the specification's
  worst mix (84 cells) with 4 of margin.
- A port's partition takes a frame from the top only with transmit credit for
  it beyond the frames it holds, so frames waiting for credit stay in the
  decapsulation buffer and count towards its pause thresholds, and frames for a
  port in a transmit reset wait there until its link is up.
- STATUS bits 1 and 2 show a link up 16 core cycles after the partition's link
  starts, once it takes frames again.
- A PFC frame goes ahead of a configuration response not yet started, and one
  that waits behind a stalled egress carries the latest state.
- A bad frame lost in the decapsulation buffer counts only in FAB_LEN_ERR,
  FAB_FCS_ERR or FAB_DROPPED.
- No port, pin or timing budget of the block changes.

Hand-off views
--------------

``make handoff`` writes the views of both levels from the signed-off layouts.

======================================  ========================================================
view                                    files (``LEVEL`` is ``fc_port`` or ``fcoe_adapter``)
======================================  ========================================================
layout                                  ``LEVEL.gds``
abstract with pins and blockages        ``LEVEL.lef``
timing model per corner                 ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
netlist without tap and filler cells    ``LEVEL.v``
netlist with every cell                 ``LEVEL_physical.v``
sign-off's extraction per corner        ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
constraints per mode                    ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
======================================  ========================================================

The partition's timing models are the views that the top was signed off with.
The top's are written from its functional constraints with ``scan_clk``
created beside the functional clocks and ``scan_mode`` and ``scan_clk`` left
free, so they carry the arcs of both modes, and ``scan_en`` is held at 0 in
them. No DEF is handed over.

From release 1.1 the constraint files stand alone and read in any SDC reader.
Each mode's file is written in a timing session that reads the level's own
constraints with the sign-off command's port-budget procedures, on the
hand-off netlist, the partition's views (top only) and sign-off's extraction
of every corner. Every delay is written as a number in ps, and a budget that
counts from a clock's mean arrival names the register clock pin nearest that
mean as its reference pin (``-reference_pin``), so the file holds for
``LEVEL.v`` with sign-off's extraction. A second session then reads the
written file alone, and its timing at every corner (worst paths of each group,
every port, design rule checks) must equal the first session's line for line.
``make handoff`` fails on a constraint file that sources another file or names
the sign-off command's folder. Release 1.0's files sourced the sign-off
command's port-budget helper and could be read only where it is installed.
For release 1.4 ``make handoff`` ran to its end on the clean build of run r21
and found all 25 files present, as it did for release 1.3 (run r20). Release 1.2's hand-off was stopped before the
top's two constraint files were written (run r19).

Outline and pins
----------------

Outline
~~~~~~~

The die is 441.018 by 264.6 um (116,693 um²) with its long side to the south,
and the core is inset 0.54 um on every side (439.938 by 263.52 um). The
outlines were cut from the first ones (461.1 by 276.8 um, partitions 148.5 um
high) to the placed areas in run r08.

Inside the block, from south to north:

- A strip of top rows 4.05 um high holds the buffers of the FC pins.
- The four partitions, 94.5 by 131.22 um each, stand on the strip in the order
  0 to 3 from the west, all in orientation N.
- The logic band, 44.2 um high, lies between the partitions and the SRAM row.
- The 16 SRAMs (16.72 by 84 um) stand in one row along the north edge, from
  x = 35.328 to 405.664 um, the encapsulation buffer's four bank pairs in the
  west half and the decapsulation buffer's in the east half. The two SRAMs of a
  pair are mirrored about their shared channel.

========  ==================  =====================================
instance  origin (x, y) um    neighbour to the east
========  ==================  =====================================
u_port0   10.368, 4.59        channel of 6.156 um
u_port1   111.024, 4.59       fabric gap of 29.916 um
u_port2   235.44, 4.59        channel of 6.156 um
u_port3   336.096, 4.59       10.422 um to the die edge
========  ==================  =====================================

South-edge pin order
~~~~~~~~~~~~~~~~~~~~

All 1,691 signal pins are on the south edge, on M5, each 0.024 um wide and
0.084 um deep from the die edge, at a pitch of 0.096 um (every second M5 track)
within a group. They follow the neighbour's order: port 0, port 1, the fabric
and the block's own pins mid-edge, port 2, port 3. Each FC pin and each scan
pin of a partition's chains stands directly below the partition's own pin, so
a few gaps of 0.53 or 0.58 um lie inside a port group where the partition's
pins step over its M5 straps.

========================  =====  ==================  ======================================
group (west to east)      pins   x um                order within the group, west to east
========================  =====  ==================  ======================================
port 0                    285    40.284 to 69.804    see below, N = 0
port 1                    285    140.94 to 170.46    N = 1
fabric and block pins     551    185.724 to 238.524  see below
port 2                    285    265.356 to 294.876  N = 2
port 3                    285    366.012 to 395.532  N = 3
========================  =====  ==================  ======================================

A port group holds ``fcN_rx_data[127:0]``, ``fcN_rx_ctrl[3:0]``,
``fcN_rx_valid``, ``fc_rx_clk[N]``, ``fc_rx_rst_n[N]``, ``scan_in[8N+15:8N+8]``,
``scan_out[8N+15:8N+8]``, ``fc_tx_rst_n[N]``, ``fc_tx_clk[N]``,
``fcN_tx_ctrl[3:0]`` and ``fcN_tx_data[127:0]``, in that order.

The fabric group holds ``fabric_in_data[255:0]``, ``fabric_in_valid``,
``fabric_in_sop``, ``fabric_in_eop``, ``fabric_in_empty[4:0]``,
``fabric_in_ready``, ``core_clk``, ``core_rst_n``, ``scan_clk``, ``scan_mode``,
``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``fabric_out_ready``,
``fabric_out_empty[4:0]``, ``fabric_out_eop``, ``fabric_out_sop``,
``fabric_out_valid`` and ``fabric_out_data[255:0]``, in that order. It starts
19.8 um under partition 1 and ends 3.1 um under partition 2, so ``core_clk``
(x = 211.164 um) enters at the foot of the fabric gap, beside the fabric pin
registers that the floorplan holds there. From release 1.1 the floorplan also
holds there every gate that feeds only one of those registers' data inputs
(776 gates in run r16).

Layers, blockages and supply
----------------------------

Routing layers
~~~~~~~~~~~~~~

The top routes signals on M2 to M7 and its clock trunks on M4 to M7. The
partitions route on M2 to M5 with their rails on M1 and M2, and their LEF
blocks M1 to M5 over the whole outline. The SRAM LEF blocks M1 to M4, so the
top crosses the SRAMs on M5 to M7. The sign-off routing check found no net and
no supply shape above M7, so M8 and M9 are free over the whole block. M1 to M7
inside the outline belong to the block, and the top's M7 carries both its
supply pins and 153.6 mm of its signal wires.

=====  ===================  ===================  ==================
layer  top wire length mm   top, release 1.0     partition (each)
=====  ===================  ===================  ==================
M2     166.9                154.8                41.5
M3     249.6                254.4                91.4
M4     246.1                233.3                54.9
M5     235.1                236.6                55.3
M6     293.2                330.1                none
M7     153.6                180.5                none
total  1,344.5              1,389.7              243.1
=====  ===================  ===================  ==================

The top's figures are those of the final stage of run r16, whose total is
the wire length that sign-off reports, and the partition's are those of its
sign-off, the same in both releases. The top's layout of release 1.1
routes 45.2 mm less wire. M6 and M7 carry 63.8 mm less, and M2 and M4 take up
part of it.

Supply pins and grid
~~~~~~~~~~~~~~~~~~~~

The block has one supply, VDD and VSS in domain CORE. Its supply pins are the
M7 straps: 41 for VDD and 41 for VSS, each 0.544 um wide and running the full
core height (y = 0.531 to 264.069 um). The VDD straps stand at x = 2.94 to
434.94 um (left edges) on a 10.8 um pitch, each VSS strap 0.128 um west of its
VDD strap. The chip grid must reach every one of them from M8, because the
IR-drop run took each strap as an ideal source.

=========  =====  ========  ==========  ========  ===================================================
level      layer  width um  spacing um  pitch um  use
=========  =====  ========  ==========  ========  ===================================================
top        M1/M2  0.018     n/a         rows      rails under the standard cells
top        M5     0.12      0.072       5.4       straps stopping at the partitions, to the SRAMs' M4
top        M6     0.288     0.096       5.46      straps over everything, to the partitions' M5 pins
top        M7     0.544     0.128       10.8      straps over everything, the block's supply pins
fc_port    M1/M2  0.018     n/a         rows      rails
fc_port    M5     0.12      0.072       5.4       straps, the partition's supply pins
fc_port    M4/M5  0.12      0.072       ring      ring round the core
=========  =====  ========  ==========  ========  ===================================================

IR drop and current
~~~~~~~~~~~~~~~~~~~

The specification shares the static limit of 3% per rail as 1.5% to the top
and 1.5% to each partition, because their drops add. Both shares are measured
from ideal supplies at the level's own pins, so the 3% leaves no share for the
chip grid above M7. Drop in the chip grid comes on top of these figures.

=========  ====  ==========================================  =======
level      rail  worst static drop (at 0.7 V)                limit
=========  ====  ==========================================  =======
top        VDD   0.96% (6.71 mV), at a clock buffer at the    1.5%
                 north edge (285, 264 um)
top        VSS   0.78% (5.47 mV), at a clock leaf buffer at   1.5%
                 the north edge (341, 264 um)
fc_port    both  0.24% (1.66 mV)                             1.5%
=========  ====  ==========================================  =======

A register inside a partition therefore sees at most 0.96 + 0.24 = 1.20% of
block drop on either rail (1.42% in release 1.3). The drop is solved for the
power of the workload run (four ports at line rate, functional mode, typical
corner, 0.7 V), which in run r21 is 174.36 mW for the whole block (175.21 mW in
release 1.3), with each partition counted at the 9.04 mW of its own run. That
is about 250 mA on each rail. Both the power and the drop are *estimates*,
because the SRAM power comes from the SRAM's typical model alone (see below).
The activity was taken without cell delays, so glitch power is left out.

Clocks
------

Clocks at the pins
~~~~~~~~~~~~~~~~~~

Every clock enters on the south edge. ``core_clk`` and ``scan_clk`` enter
mid-edge, and port N's FC clocks enter on its own pin group and go straight into
partition N. Insertion is counted from the block's pin to the register clock
pins at the slow corner (SS, 0.63 V, 100 C) with extracted wires. The limits
are the specification's.

====================  =========  ===================================  =====================  ===========
clock                 period ps  insertion from the pin, ps           skew, ps               source
====================  =========  ===================================  =====================  ===========
``core_clk``          888.88     ordinary registers 439.5 mean,       53.0 across both       clock check
                                 502.3 latest at an occupancy         levels (limit 100)
                                 count (limit 595)
``core_clk``          888.88     port registers 424.0 mean at SS,     port skew 18.5 at SS,  sign-off
                                 330.5 at TT, 282.3 at FF             19.1 at FF
                                                                      (limit 44.4)
``fc_rx_clk[N]``      2352.94    248.6 latest (limit 350)             14.1 (limit 80)        clock check
``fc_tx_clk[N]``      2352.94    222.1 latest (limit 350)             3.1 (limit 80)         clock check
``scan_clk``          5000       port registers 472.3 mean at SS,     port skew 18.5 at SS,  sign-off
                                 366.5 at TT, 312.5 at FF             19.1 at FF
                                                                      (limit 250)
====================  =========  ===================================  =====================  ===========

The table gives the figures of run r16 from ``make clock-check``, and at the
port registers from the sign-off clocks check of the same run. Inside a
partition the FC trees reach their registers within 228.8 ps (receive) and
202.2 ps (transmit) of its own pin, so about 20 ps of each FC insertion lies in
the top's strip. The clock slew at the registers is at most 31.2 ps at the
typical corner (limit 60). The FC clocks are asynchronous to
``core_clk`` and to each other, so they need no balance against it.

Skew schedule
~~~~~~~~~~~~~

Three groups of the top are clocked apart from the ordinary registers. Each
offset must land within 15 ps of its declared value at the slow corner. The
tree builder builds the groups, and the routed trim stage (``5_2_trim``) then
measures each late group on the extraction and puts one clock buffer ahead of
its pins on each driving net, round by round, until the group stands within
half a buffer's step (11.7 ps) of its offset. The measure reads the
partitions' registers from the clock summary at the transition each partition
pin sees (see Partition timing views). In run r16 the trim took one round of
32 buffers for the occupancy counts, which moved them from +35.6 to +58.9 ps
by its own measure.

==============================  ========  ========  ============  ==============================================
group                           declared  measured  mean          reason
                                ps        ps        insertion ps
==============================  ========  ========  ============  ==============================================
SRAM clock pins (16)            -80       -69.1     349.9         read data crosses the bank-pair mux to the far
                                                                  port's ``dec_*`` boundary register in one
                                                                  cycle (655 ps against 516 ps on the write
                                                                  side, *estimate*)
occupancy counts and their      +60       +65.4     484.4         each queue's count is updated and compared
clock gates (256 pins)                                            with its thresholds in one cycle
fabric egress pin registers     -160      -145.3    273.8         the 400 ps output delay, counted from the
and ``fabric_in_ready``                                           ``core_clk`` pin, leaves 458.88 ps for clock
(265 pins)                                                        to output and the route to the pins
==============================  ========  ========  ============  ==============================================

Offsets are measured against the ordinary registers' mean of 419.0 ps (45,646
pins) and all three lie within 15 ps. The table gives the figures of run r21
(``make clock-check``). The trim can only delay a group, so the two early
groups keep the tree builder's offsets. Because the fabric egress outputs are
launched about 160 ps early,
hold is the short side at their pins (see Boundary timing budgets).

Partition timing views
~~~~~~~~~~~~~~~~~~~~~~

The partition's Liberty views carry both modes' clocks (``core_clk``,
``fc_rx_clk``, ``fc_tx_clk`` and ``scan_clk``), each clock pin with its own
insertion (282 to 296 ps at SS on ``scan_clk``), and the top selects the mode
by case analysis. Each corner's view is written in a session of its own, from
the partition's functional constraints without ``set_driving_cell``, with
``scan_clk`` created beside the functional clocks and ``scan_mode`` and
``scan_clk`` left free. ``scan_en`` stays at 0.

Beside each view the partition writes each clock's register count and the
mean arrival of those registers from the clock pin (the ``fc_port_SS.clocks``
summary and its TT and FF siblings, which ``make handoff`` does not copy).
Each mean is timed in its clock's own mode (``scan_mode`` at 0 for the
functional clocks, at 1 for ``scan_clk``) at pin transitions of 0 to 100 ps in
steps of 20 ps. The top's skew-schedule measures and its scan clock balance
interpolate the summary at the transition each partition pin sees. Release
1.0's summary was timed at an ideal transition with the scan mode free, which
put ``core_clk``'s registers 5.0 ps early at SS (230.61 ps) and the more so at
the 30 to 42 ps transitions that a trial top of run r16 gave its partition
pins. The table gives the summary of run r16 at 0 ps for every corner and the
SS means at the other transitions.

=============  =========  ========================  ==========================================
clock          registers  mean at 0 ps, ps          mean at SS, ps, at pin transitions
                          (SS / TT / FF)            of 20 / 40 / 60 / 80 / 100 ps
=============  =========  ========================  ==========================================
``core_clk``   7,301      235.61 / 181.82 / 153.15  240.21 / 244.69 / 247.69 / 250.68 / 252.54
``fc_rx_clk``  2,670      219.37 / 167.97 / 140.83  224.02 / 228.57 / 231.72 / 234.83 / 236.84
``fc_tx_clk``  683        198.07 / 151.43 / 126.49  202.73 / 207.26 / 210.39 / 213.49 / 215.47
``scan_clk``   10,654     259.42 / 201.62 / 170.99  263.94 / 267.25 / 269.59 / 271.66 / 273.06
=============  =========  ========================  ==========================================

On a trial top at the clock stage, the measure through the summary and the flat
clock check agreed on every group offset within 0.1 ps, with 1.2 ps left in
common on every register (see Open items).

The top balances its scan tree to the partitions' ``scan_clk`` pins from the
SS summary. One clock buffer for partitions 0 and 1 and two for partitions 2
and 3 bring their registers to 449.8 to 460.2 ps against 455.3 ps at the top's
own (clock stage of run r16). The top's sign-off times it with these views,
and flat timing across the hierarchy (``make flat-timing``) passes in both
modes (run r16).

=====  ======  ==========  =========
mode   corner  setup ps    hold ps
=====  ======  ==========  =========
func   slow    +35.58      +30.69
func   fast    +222.82     +5.12
shift  slow    +2,294.87   +32.80
shift  fast    +2,609.21   +7.02
=====  ======  ==========  =========

Boundary timing budgets
-----------------------

The budgets are the specification's and stand in the constraints of each mode.
They count from the clock's mean arrival at the block's own registers (the
constraints' reference pin), not from the clock pin. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF. Setup uncertainty is
30 ps on ``core_clk``, 60 ps on the FC clocks and on ``scan_clk``, and hold
uncertainty 8 ps on every clock. Delays are given as maximum and minimum in ps.

============================================  =============  ============  ==========  =====
ports                                         clock          input         output      mode
============================================  =============  ============  ==========  =====
``fcN_rx_data``, ``fcN_rx_ctrl``,             fc_rx_clk[N]   1060 / 0                  func
``fcN_rx_valid``
``fcN_tx_data``, ``fcN_tx_ctrl``              fc_tx_clk[N]                 1180 / 0    func
``fabric_in_*``, ``fabric_out_ready``         core_clk       356 / 0                   func
``fabric_out_*``, ``fabric_in_ready``         core_clk                     400 / 0     func
``scan_in``, ``scan_out`` of chains 0 to 7    core_clk       355.6 / 0     355.6 / 0   func
and of each partition's chains 0 to 4
``scan_in``, ``scan_out`` of each             the chain's    941.2 / 0     941.2 / 0   func
partition's chains 5 to 7                     FC clock
``core_rst_n``, ``fc_rx_rst_n``,              own clock      0, and at                 func
``fc_tx_rst_n``                                              most 888 to
                                                             the first
                                                             stage
every port but the clocks, ``scan_mode``      scan_clk       2000 / 0      2000 / 0    shift
and ``scan_en``
============================================  =============  ============  ==========  =====

Scan ports in the functional mode carry 40% of the period of their chain's
clock, and every port in the shift mode 40% of ``scan_clk``. A raw reset is
asynchronous. Its bound of 888 ps ignores clock latency, and its hold is checked
from its own clock.

Because the budgets count from the block's port registers, the chip's tree
meets them when it clocks the fabric neighbour's registers in step with those
registers, 424.0 ps (SS) after the block's ``core_clk`` pin. The
fabric egress outputs were designed to the stricter reading from the pin as
well (specification, section "Skew schedule"). The FC budgets count from the
port's own FC registers in the same way.

In run r21 the block's worst setup slack is +12.5 ps (SS, sign-off; release
1.3: +28.1 ps). In run r16 it lay
inside the top, at +35.89 ps, from the state of decapsulation reader 2 to the
enable of a cell's clock gate in the decapsulation buffer's queues. Release 1.0's worst
path, from ``fabric_out_ready`` to the fabric egress pin registers (+8.65 ps),
has +42.89 ps at its worst in the flow's final timing report
(``u_fabric_tx.pin_data[38]``), because the gates of the registers' data inputs
now stand beside them. On the flat top in the functional mode (run r18,
``make eco-slack-changes``) the worst output setup is +85.00 ps at
``scan_out[2]`` (SS) and the worst output hold +36.08 ps at
``fabric_out_data[241]`` (FF) in release 1.2, against +83.73 ps and +36.92 ps at
the same ports in release 1.1, and a minimum output delay of 0 ps (release 1.0's
report gave +68.4 ps at ``scan_out[3]`` and +33.0 ps at ``fabric_out_data[33]``). The
block's worst hold in run r21 is +5.1 ps at the fast corner (sign-off; +5.12 ps
in flat timing), from the block input ``fc1_rx_ctrl[2]`` into partition 1.
Hold repair keeps 5 ps of margin, so the worst port inputs into the partitions
stand there.

Inside the block, signals cross the partition boundary register to register.
The partition's constraints give its ``core_clk`` inputs an input delay of
500 ps (20 ps minimum) and its outputs an output delay of 560 ps. Its FC ports
take 1100 ps input and 1220 ps output delay, the top's budgets plus 40 ps for
the strip.

Resets
------

Resets are synchronous, active low and one per domain. Each level synchronizes
every raw reset in its own domain, so a raw reset may change at any time, and
the domain's clock must run while its reset is low. Each reset can be asserted
alone. The bench covers each one alone in mid-traffic (runs ``reset_core``,
``reset_fc_rx`` and ``reset_fc_tx``), which passed on the RTL and on the final
netlist in the sign-off of run r16.

``core_rst_n`` must stay low for at least four ``core_clk`` cycles, which is as
long as the top's reset takes to reach ``fabric_in_ready``. A shorter pulse
still resets every register, but beats taken just after it are lost with the
reset.

==================  ====================================================  ==========================================
reset               traffic                                               credit
==================  ====================================================  ==========================================
``core_rst_n``      The top and the core side of every partition are      The ledger repays every frame in its
                    cleared, both buffers emptied and every register      balance with R_RDY. Transmit credit and
                    reset. ``fabric_in_ready`` is low from the fourth     received R_RDYs are unaffected, and the
                    cycle after ``core_rst_n`` falls until a few cycles   far ends keep their credit, because a core
                    after release. ``fabric_out_valid`` is low, and a     reset is no link reset.
                    frame cut on egress is never completed. FC receive
                    drops frames whole. Transmit cuts a frame with EOFni
                    and sends idles and the R_RDYs owed. The first frame
                    on egress after release is a PFC frame with every
                    time 0.
``fc_rx_rst_n[N]``  A link reset of port N. The frame being received is   The link restarts with fresh credit at
                    cut, and the port's stored frames are flushed from    both ends. A frame whose SOF arrives in
                    the encapsulation buffer.                             the first cycle after release earns no
                                                                          R_RDY.
``fc_tx_rst_n[N]``  A link reset of port N. ``fcN_tx_data`` sends idles,  As for the receive reset. Frames for the
                    the rest of a frame in progress is discarded and the  port wait in the decapsulation buffer
                    flush follows.                                        until the link is up again.
==================  ====================================================  ==========================================

No FC reset changes a register. After either FC reset the far end may send
only once STATUS of that port reads bits 1 and 2 set and bit 3 clear, and it
then has three credits. The four-state reset check found all 62 control outputs
known in reset, 16 cycles after release and 400 cycles after it (run r16).

Scan
----

Modes
~~~~~

Every register is a scan flop. Each level muxes its own clock roots to
``scan_clk`` through ``clock_mux``, selected by ``scan_mode``.

======  =============  ===========  ==================  ===================  ==========================
mode    ``scan_mode``  ``scan_en``  ``scan_clk``        functional clocks    timed
======  =============  ===========  ==================  ===================  ==========================
func    0              0            0 (parked low)      running              ``core_clk``, FC clocks
shift   1              1            5000 ps (200 MHz)   0 (stopped low)      ``scan_clk`` alone
======  =============  ===========  ==================  ===================  ==========================

Note that both modes hold ``scan_en``, so no check times a change of it, and no
capture mode (``scan_mode`` 1 with ``scan_en`` 0) is constrained. The top
reaches its ``scan_en`` sinks through a tree of 1,340 buffers and inverters
(flow report of run r16, 1,718 in release 1.0). The shift mode signs off at
the top with +2.28 ns setup at SS and +5.1 ps hold at FF (sign-off of run
r16).

Chains
~~~~~~

The block has 40 chains, eight of the top and eight of each partition, with
58,284 flops in all. Each chain stays within one clock domain. ``scan_in[k]``
and ``scan_out[k]`` are the ends of chain k. Chains 8N+8 to 8N+15 pass straight
through to partition N, whose pins stand above the block's own.

==========================  ================  ==============  =========================
chains                      domain            flops           ``scan_out`` against
                                                              ``scan_in``
==========================  ================  ==============  =========================
0, 2, 4, 6 (top)            ``core_clk``      1,958 each      true
1, 3, 5, 7 (top)            ``core_clk``      1,959 each      inverted
8N+8 to 8N+11               ``core_clk``      1,460 each      true
8N+12                       ``core_clk``      1,461           inverted
8N+13, 8N+14                ``fc_rx_clk[N]``  1,335 each      inverted
8N+15                       ``fc_tx_clk[N]``  683             inverted
==========================  ================  ==============  =========================

The longest chain takes 1,959 shift cycles, 9.8 us at 200 MHz. The shift check
loaded every chain of the routed netlists with a pattern and read it back
without a mismatch (run r16). The table gives the chains of the release 1.1
layout, which are those of release 1.0.

Clock-domain crossings
----------------------

Every crossing between clocks lies inside a partition, between its
``core_clk`` side and its port's FC clocks or between the two FC clocks. The top's only crossings are the
raw resets: ``core_rst_n`` into its own synchronizer and 12 raw resets into the
partitions. Every synchronizer has 3 stages (``SYNC_STAGES``), and each
Gray-coded register drives its synchronizer with no logic between. Each pair of
clocks is bounded to one ``core_clk`` period (888 ps) without clock latency and
has no hold check.

=============================================  ===================  =========
crossing (one partition)                       scheme               count
=============================================  ===================  =========
Gray-coded FIFO pointers and crossing counts   synchronizer         68
(the transmit credit grants and the grants
given back among them)
link states of each FIFO and count             synchronizer         40
``repay_done`` and the core side's link        synchronizer         3
levels
``TX_CREDIT`` copy and its hold, copied until  synchronizer         5
STATUS shows the link up
FIFO words, read behind the synchronized       qualified            2,204
write pointer
raw resets                                     reset synchronizer   3
=============================================  ===================  =========

The counts are the partition sign-off's, which checks structure only and
leaves Gray coding, pulse widths and data stability to the bench.

Synchronizer failure rate
~~~~~~~~~~~~~~~~~~~~~~~~~

The specification uses the failure-rate estimate of "Chapter 2. Timing and
synchronisation", section 2.1, with assumptions that no run measured (tau =
20 ps and an aperture of 20 ps for an ASAP7 scan flop at SS, 110 ps of each
stage's period lost to clock to output, setup and uncertainty). The switch of
six adapters holds about 800 synchronizers, each bounded by the worst pair,
sampling at 1.125 GHz a signal that changes at 425 MHz.

======  ====================  ==============================
stages  resolution time       MTBF of the switch (estimate)
======  ====================  ==============================
2       779 ps                0.34 years
3       1558 ps               2.8e16 years
======  ====================  ==============================

Three stages keep the switch above 1,000 years for any tau up to 33 ps.
Crossings that sample at 425 MHz have far more margin.

Estimates resting on the SRAM model
-----------------------------------

The SRAM (``fakeram_256x128``) has a typical timing view only. Both modes
therefore derate its cell delays by 10% either way (0.90 early, 1.10 late) in
place of the 5% that the other cells take. The following rest on that model
and are *estimates*:

- every timing path to or from an SRAM pin, at every corner, which sign-off
  marks as such,
- the SRAM offset of the skew schedule, derived from 218 x 1.1 = 240 ps clock
  to read data,
- the SRAM power and with it the block's power and both IR drop figures. Run
  r21 gives 174.36 mW for the block, 135.85 mW of it in the partitions and SRAMs
  together, with each partition at the 9.04 mW of its own run. The run does
  not split the SRAMs' share out (52.0 mW for the 16 in release 1.0, against
  3 mW an SRAM at full access in the specification's count).

The GDS keeps the SRAMs as empty cells, and DRC and LVS took them as their LEF
pins, so the chip's GDS merge must supply the SRAM layout.

Open items
----------

In run r21 both levels gave SIGNOFF PASS in one ``make signoff`` from an empty
build folder and in their release runs (see the run record for the runs and
their order), and the project's own checks pass (flat timing, clocks and
offsets, hold-buffer area, SLVT share, scan shift, four-state reset and the
floorplan checks). The open items are:

- The top's global routing ends with 385 overflows (458 in release 1.3), 323
  of them in the logic band between the partitions and the SRAM row, where the
  two buffers' data cross the top, 35 in the pin strip under the partitions and
  18 in the SRAM row. The detailed router clears them
  (0 violations), and sign-off's routing check finds none.
- The instance counts are above the plan: 38,755 cells synthesized a partition
  against 24,000 planned and 47,957 at the top against 16,000.
- The top's control mutants are caught at 70%, the limit itself. Mutant
  survivors judged equivalent by reading are not proved.

The Releases section of the project README gives the final list.
