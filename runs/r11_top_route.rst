Top clock trees and routing
===========================

The top was taken from its placement through the clock trees, global and detailed
routing, fillers and a merged GDS with the partitions' own layouts, on the
partition's routed views. The runs below decided the flow's shape. Figures are the
flow's own at the slow corner for setup and the fast corner for hold, with
estimated wires before detailed routing.

Clock trees and the skew schedule
---------------------------------

The partitions take ``core_clk`` and ``scan_clk`` on pins of their own, so the
partition's way of building the trees in shift mode does not serve the top. The
top's trees are built in the functional mode from ``core_clk``. Each group of the
skew schedule gets its declared insertion as clock latency on its pins (500 ps
nominal, SRAMs 420, occupancy counts 560, fabric egress pins 340), and the tree
builder turns the latencies into skew and removes them. The partitions' internal
insertion comes from their timing views (249 ps at SS), so their ``core_clk`` pins
are reached early by that much. The scan clock's placement buffers are removed and
its tree is built afterwards in shift mode.

First tree, arrivals at the slow corner with placement wires:

=================================  =========  ==========  ==========
group                              mean ps    offset ps   declared
=================================  =========  ==========  ==========
ordinary registers                 454.7      0           0
partitions' registers (pin + 249)  459        +4          0
SRAM clock pins                    375.2      -79.5       -80
occupancy counts                   510.4      +55.7       +60
fabric egress pin registers        295.9      -158.8      -160
=================================  =========  ==========  ==========

Faults found on the way
-----------------------

- The fabric egress pin stage had a clock gate ahead of its early branch. Its
  enable comes from ``fabric_out_ready`` one gate after the 356 ps input budget
  and missed the gate's setup by 101.5 ps. The pin stage now loads through an
  enable (commit b0db19f).
- The scan tree was first built after a second mode was added to the session,
  and the functional repair then saw only the shift mode. The scan ports' case
  analysis is now lifted instead, and the session keeps one mode.
- Left to the placer, the output registers of partition 0's read port stood
  beside the decapsulation SRAMs, 600 ps of wire from the partition's pins
  (-109.8 ps), and global routing overflowed by 5,359 tracks around the fabric
  gap's mouth. The top registers that a partition pin reads or drives directly
  (613 a partition) were to be held to a 16 um band above their partition. The
  first global route then overflowed by 1,034 tracks, with -19.3 ps before
  repair. A later run (r12) found that the bands had held no register, since the
  scan swap recreated the flops outside their groups, so every layout of this
  record was placed without them.
- Setup repair on global routes resized the whole die: it removed 23,392
  buffers and resized 38,546 cells for no gain (-19.3 to -25.2 ps), and the
  routes it left overflowed by 44,450 tracks. It now changes the failing paths'
  cells alone.
- Functional setup repair at the clock stage removed 4,998 buffers, among them
  the shift mode's hold buffers. Global routing then added 4,718 again in full
  rows, and functional setup fell to -479 ps. Repair now keeps the buffers it
  finds at both stages.
- Partition views written with ``scan_clk`` created and the clock mux free held
  the arcs of both modes. With ``scan_en`` free as well, the top's flow timed it
  into the FC clocks (-1,294 ps). With ``scan_en`` held, the top's functional
  mode saw the ``scan_clk`` pins unclocked and 1,808 arcs unconstrained, which the
  flow's constraint check refuses. The views hold the functional mode alone, and
  shift-mode paths across the boundary are left to the flat timing check.
- The make stamps did not count the partitions' views for the stages after the
  floorplan, so new views left the top's placement and trees in place. Every
  stage that times now counts them.
- The clock mux was moved to the foot of the fabric gap with a buffer at the
  ``core_clk`` pin, since the placer had left the mux and the tree's root 103 um
  up the gap with 97 ps of slew at the root. The clock stage then met
  (+28.6 ps), but global route found -289 ps (TNS -81.5 ns) against -164 ps
  before, and the move was taken back.

First routed top
----------------

The first top that reached detailed routing (floorplan with the boundary bands,
scan chains ordered by offset, no ``repair_design`` on global routes) gave:

=================  =========  =========  ========  ========  ==========  ========  =====
stage              setup SS   setup FF   hold SS   hold FF   shift hold  overflow  DRC
=================  =========  =========  ========  ========  ==========  ========  =====
clock trees        +5.6       +185.4     +24.1     +5.1      n/a         n/a       n/a
global route       -80.2      +150.6     +30.0     +6.3      +5.7        733       n/a
routed             -33.2      +200.6     +22.9     +0.7      +9.2        n/a       7
=================  =========  =========  ========  ========  ==========  ========  =====

The worst setup paths run from the encapsulation buffer's calendar to the SRAMs'
write data of bank pair 3. The 7 router violations were M4 spacing between the
back-to-back SRAMs of neighbouring pairs, whose M4 edges stood 32 nm apart on
the M4 grid. Neighbouring pairs now stand 0.96 um apart.

A whole sign-off run on this layout (its GDS merged by hand with the macro fix
of commit c8325ef) found:

- ``rtl`` could not run: the signoff reader took ``desc_entry`` of ``fabric_rx``,
  whose six entries each have a clock gate, as one memory with six write clocks
  and left it unmapped. The array is packed now (commit dc08177).
- ``crossings`` failed on design review F7 (open).
- ``drc`` failed on 714 markers of rule M4.S.2 (M4 end-to-end spacing, 40 nm)
  along the pin edges of every SRAM, where the router's M4 wires meet the SRAM
  pins. Stock blocks have none. The cause is not yet found.

Flat timing on this layout (both netlists and SPEFs, one corner a session):
func slow setup -31.5 ps, the top's own worst path, and shift fast hold
-8.5 ps on paths from partition 2's outputs into the top.

Second routed top
-----------------

The layout that this session ends on was built from the flow of commit ad3db80
on the RTL of commit dc08177: SRAM pairs 0.96 um apart, the clock mux where the
placer puts it. On 8 threads the top took about 20 minutes from its floorplan to
GDS.

=================  =========  =========  ========  ========  ==========  ========  =====
stage              setup SS   setup FF   hold SS   hold FF   shift hold  overflow  DRC
=================  =========  =========  ========  ========  ==========  ========  =====
clock trees        +9.7       +190.2     +27.4     +5.3      n/a         n/a       n/a
global route       -151.2     +138.6     +41.9     +1.3      n/a         n/a       n/a
routed             -83.0      +192.5     +18.5     +4.0      +4.0        n/a       0
=================  =========  =========  ========  ========  ==========  ========  =====

Setup fell from the clock stage to global route on this layout and on every
earlier one. Shift-mode hold repair on global routes adds thousands of buffers
into full rows each time, and the tree's arrivals move once its nets are routed.
We have not yet separated the two causes.

The own checks on this layout:

======================  ===============================================  ======
check                   figure                                           result
======================  ===============================================  ======
flat timing func SS     setup -81.3 ps (TNS -2.99 ns), hold +18.3 ps     fail
flat timing func FF     setup +195.0 ps, hold +4.0 ps                    pass
flat timing shift SS    setup +2192.6 ps, hold +35.5 ps                  pass
flat timing shift FF    hold -15.7 ps (TNS -40.7 ps), partition 1's      fail
                        outputs into the top
core_clk across levels  skew 72.6 ps, insertion 503.5 ps                 pass
FC clocks               skew at most 13.7 ps, insertion at most 252 ps   pass
offset, SRAM            -96.6 ps against -80 ps                          fail
offset, occupancy       +19.6 ps against +60 ps                          fail
offset, fabric egress   -153.0 ps against -160 ps                        pass
hold buffers, top       27,070 buffers, 13.83% against 10%               fail
hold buffers, fc_port   4,959 buffers, 5.01% against 8%                  pass
SLVT share              top 14.3%, fc_port 2.0%, against 25%             pass
scan shift              40 chains at the top, 8 in fc_port               pass
======================  ===============================================  ======

The SRAM and occupancy offsets met at the clock stage (-79.5 and +55.7 ps) and
drifted once the tree was routed. The hold-buffer area is the shift mode's
repair of the previous section.

Sign-off on the second routed top
---------------------------------

A whole run (about 72 minutes, patience 3) gave SIGNOFF FAIL, 23 checks passed.
Excerpt of its summary::

  PASS  bench        23 of 23 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  FAIL  crossings    2 of 4 items passed
  FAIL  drc          3 of 4 items passed
        fail rule/M4.S.2: 684 of 'Min. horizontal spacing between M4 : 40nm'
  PASS  power        11 of 11 items passed
  PASS  electrical   13 of 13 items passed
  FAIL  slack        34 of 36 items passed
        fail setup/func/SS: -0.081852 ns, u_fabric_rx.ing_priority[2] to
        u_dec_buffer.g_bank[0].u_bank.u_low.u_ram/addr_in[7]; 110 of 35528
        endpoints miss
        fail output_setup/func/SS: -0.016125 ns, to scan_out[6]
  FAIL  ir           1 of 2 items passed
        fail drop/VSS: 1.5097 % (at most 1.5)
  PASS  routing      6 of 6 items passed
  FAIL  clocks       9 of 10 items passed
        fail port_skew/func/SS/core_clk: 0.047579 ns (at most 0.044444)
  FAIL  levels       0 of 1 items passed
        fail fc_port: no run of its own has judged this GDS

==========================  =========================
figure                      value
==========================  =========================
setup slack, slow           -81.9 ps
hold slack                  +4.3 ps
power, whole adapter        148.8 mW
synthesized cells, top      46,537
cell area, top              16,306 um2
wire length                 1,489 mm
==========================  =========================

The levels check read the partition's report, which had been run with its build
folder given as an absolute path outside the project and so named no GDS. The
partition was run again through the project's ``build`` link (SIGNOFF PASS, 27
checks), and ``--only levels`` on the top then passed. No whole top run has
followed. The
port-skew miss is two occupancy count registers: the schedule clocks them 60 ps
late, and the chain order puts them next to ``scan_in`` at the head of their
chains, which makes them port registers. The figures were written to
``runs/signoff.csv`` by the run's record option.
