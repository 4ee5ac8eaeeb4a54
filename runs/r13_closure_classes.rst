r13: closure by class, and one clean make signoff
==================================================

Five classes of miss were left after r12: flat timing in shift mode, the occupancy
counts' offset, no hold margin at the top's sign-off, overflow at the top's global
routing, and no single ``make signoff`` from a clean checkout. Each was taken to its cause
on the fifth routed top of r12 and on trial tops built from its netlist, and the flow was
changed there. RTL was not changed (freeze at 88bc179). Every figure below names its run;
the trials were built stage by stage from committed scripts in scratch folders, the last
run by ``make signoff`` alone.

Hold at sign-off against the flow
---------------------------------

On the fifth routed top the flow read some scan hops up to 9 ps better than sign-off.
The same endpoints (31: sign-off's 25 worst at FF plus 6 the flow listed) were timed at FF
under configurations that part the causes:

=========================================================  =====================================
configuration                                              mean against sign-off, worst case
=========================================================  =====================================
the flow's session (two corners), the flow's extraction     +6.22 ps, +9.68 ps optimistic
one corner, the flow's extraction                           +6.17 ps, +9.68 ps
one corner, sign-off's extraction (the flow's timer)        -0.09 ps, +0.07 ps
one corner, sign-off's extraction (OpenROAD's timer)        -0.03 ps, 0.00 ps
one corner, the flow's extraction (OpenROAD's timer)        +6.23 ps, +9.59 ps
=========================================================  =====================================

The cause is the extraction, not the timer, the corners, derates, reconvergence pessimism
or slews: the place-and-route tool's ``extract_parasitics`` read the clock wires 10 to 13%
faster than OpenROAD's from the same DEF and rules (it cut a 1,005 ohm piece of scan_clk
into 21 of 47.8 ohm with the capacitance spread along them; Elmore delay on scan_clk 8.1
against 11.2 ps). Fix: the routed stages are extracted by OpenROAD (``flow/extract.tcl``),
whose SPEF of the fifth top was byte-equal to sign-off's. The hold margin of repair stays
5 ps, all of it now real margin. The ten scan-input buffers and the resized delay cell that
sign-off had asked for on the fourth top were dropped from the top's settings.

Trial E (below) gave sign-off's slack check on the new extraction: setup +7.3 ps at SS,
hold +5.07 ps at FF, where the flow had read +4.64 and +5.09 ps.

Flat timing in shift mode
-------------------------

The partitions' views held the functional mode alone, so the top's shift-mode repair and
sign-off saw no path across the partition boundary. The views are now written with
scan_clk created beside the functional clocks and scan_mode and scan_clk free (scan_en
stays at 0; left free, its own arcs read 326 ps short of core_clk at a top whose flow
leaves scan_en free), so each carries both modes' arcs with each clock pin's insertion;
case analysis on the top's clock ports selects the mode. The flow's constraint check
accepts a hardened block's clock pin held constant by the other mode's case analysis and
its data pins that another clock times at max and min (1,812 pins on the placed top; seen to
fail once scan_clk is freed). Timed through these views on the fifth top, sign-off's slack
check saw the boundary's shift hold at once: -45.1 ps at FF, 525 ends, and -3.1 ps in the
functional mode at FF (the free mux select makes the views' clock-to-output somewhat
pessimistic).

The scan tree is built on the scan_clk net alone and does not balance the clock mux's
branch (behind which the core_clk tree clocks the top's registers) against the partitions'
pins. A balance step now delays each partition's scan_clk pin by clock buffers until its
registers' mean arrival, pin arrival plus the partition's own mean, is within half a buffer
of the top's registers at SS. Each partition writes that mean beside its views (SS:
core_clk 7,301 registers at 230.61 ps, scan_clk 10,654 at 254.60 ps). On trial B one
buffer a partition did it (registers 444.2 to 447.1 ps against 449.0), and
``make flat-timing`` passed in shift mode: hold +26.0 ps slow and +5.11 ps fast, crossing
hold 15.75 ps at partition 1's outputs. The shift hold repair at the clock stage took 2,501
buffers where it had taken 1,782.

Occupancy offset
----------------

On the fifth top the tree builder had left the occupancy counts at +50.7 ps against the
top's own registers by the flow's timer, and the partitions' registers lay 16.8 ps later
than the top's (flat: top 403.0 ps of 15,147, partitions 419.8 ps of 29,204), so that the
check, which counts both levels, read +38.6 ps. On trial B, with the new extraction, the
check read +34.2 ps. A trim at the clock stage measured up to 33 ps off what the same
stage read at its end (before legalization), so the trim moved to the routed layout: the
new stage ``5_2_trim`` measures each late group on the extraction against both levels'
ordinary registers and gives it one clock buffer ahead of its pins on each driving net,
legalizes, routes and extracts again, until it reaches its offset. Its own measure reads
the partitions' registers about 10 ps earlier than the flat check does (433.0 against 443.1
ps on trial B's layout), so it trims to the full offset.

Trial F, one round of 32 buffers: the stage read +42.9 to +66.3 ps; after routed repair
and fill ``make clock-check`` passed: occupancy +58.5 ps, SRAM -80.5 ps, fabric egress
-147.6 ps against ordinary 439.6 ps, core_clk skew 61.2 ps and insertion 512.0 ps; flat
shift timing at FF passed (+5.16 ps).

Global routing of the top
-------------------------

On the fifth top 804 of the 1,205 overflows sat at the foot of the fabric gap, where the
fabric pin group's exclusive region keeps about 1,200 port buffers, input registers and
hold cells in the 4 um strip under partition 1's south-east corner, about 380 in the band
above partition 1 (horizontal layers 95% used, overflow on the M5 strap columns), and 22 at
the SRAM channels. By layer: M2 208, M3 10, M4 294, M5 8, M6 376, M7 309. The straps on M6
and M7 already count as blockages, so their layer adjustment was taken from 0.30 to 0.15:
on the fifth top's placement overflow fell to 472 (all at the foot) and setup at global
routing went from -17.4 to +9.9 ps; on trial E's placement from 4,598 to 1,842. Moving the
fabric pins into the gap cleared the foot but filled the band (3,705); that was not taken.
Overflow is not zero: this class stays open.

Trials taken back
-----------------

- Delay cells freed for hold repair alone (trial A): the port buffers became BUFx3_SL in
  place of HB1xp67, placement repair resized 30,378 cells where it had removed 7,184
  buffers, the clock stage added 6,321 hold buffers against 3,715, and global routing
  failed at the mouth of the encapsulation buffer's bank-1 channel (1,216 nets across 953
  tracks).
- A general limit repair on the extracted wires (trial B): it buffered 3,264 nets for
  limits of its own (5,278 buffers) and took setup from -1.1 to -200.5 ps. It was replaced
  by one round that makes the buffer that drives a pin over its slew limit stronger; on
  trial E that round found no pin.

Trials
------

All trials on the fifth top's synthesized netlist and the signed-off partition layout (its
views and clock summary written again by the new flow), 8 threads unless noted.

=====  ==================================================  ===========  ==========  ========
trial  change                                              route WNS    hold (FF)   overflow
=====  ==================================================  ===========  ==========  ========
B      both-mode views, scan balance, new extraction       -200.5 (1)   -0.05       4,598
C/E    as B, M6-M7 adjustment 0.15, slew round             +4.64        +5.09       1,842
F      as E, routed trim (7 threads from routing on)       +3.65        +5.09       1,842
=====  ==================================================  ===========  ==========  ========

(1) the general limit repair, since taken back. WNS and hold are the flow's own at the end
of routed repair, on OpenROAD's extraction.

Clean make signoff
------------------

Commit d8160d4 was checked out clean with an empty build folder and ``make signoff
SIGNOFF_FLAGS=--record THREADS=4`` ran once, every stage on the pinned 8 threads: 7,161 s,
exit 0. The partition's routed DEF came out byte-equal to the one signed off in r10/r12.

- fc_port: SIGNOFF PASS, 27 checks (setup +35.6 ps, 8.83 mW).
- fcoe_adapter: SIGNOFF PASS, 29 checks: setup +8.65 ps at SS, hold +5.07 ps at FF, both
  modes at every corner; 179.24 mW (estimate: typical-only SRAM model); 46,888 cells
  synthesized. The trim stage gave one round of 32 buffers (+42.9 to +66.3 ps by its
  measure). Global routing left 1,842 overflows, which the detailed router cleared.
- Own checks, all pass: flat timing func slow setup +8.65 / fast hold +5.15 ps, shift slow
  hold +26.71 / fast +5.16 ps; clock check core_clk skew 61.2 ps, insertion 512.0 ps,
  offsets SRAM -80.5, occupancy +58.5, fabric egress -147.6 ps; hold buffers 5.01% and
  2.90%; SLVT 2.0% and 10.7%; scan shift 8 and 40 chains; reset X 62 outputs; both
  floorplan checks.
- make handoff on that build: 25 files present. CI (.ci/run) on the same commit from an
  empty build folder: 6 of 6 passed.

Open: global routing overflow (1,842, cause above), the release run with
``signoff run --release`` and the v1.0 tag.
