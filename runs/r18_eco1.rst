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

@TIMING@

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

@SIGNOFF@
