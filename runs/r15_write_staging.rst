r15: staging the encapsulation write data per bank pair
=======================================================

The released top (r13, release 1.0) goes to detailed routing with 1,842
global-routing overflows, 1,727 of them in the SRAM row where the encapsulation
buffer's per-port staged write data (``write_data[owner]``, 1,024 bits) crosses
the SRAM tops to the write multiplexers of all four bank pairs. We tried to
remove the cause in the RTL and placed the result three ways. None of the three
global-routed with less overflow than the released layout, so the change was
withdrawn and release 1.1 keeps the released write path.

The change
----------

Each bank pair got a 256-bit staging register (``pair_data``) loaded through a
one-hot select that held the calendar's owner of the pair for the next cycle
(``pair_select``, registered from the count plus 2, reset to the owners of count
1). Control stayed in the per-port boundary registers, so the write latency, the
calendar, the cell take, the credit return and the 69-cycle frame were
unchanged. The top synthesised to 47,008 cells against 46,888. The eleven bench
runs passed, the sign-off command's bench, coverage and mutants passed (29 of
30 mutants, 96.7%; lines 98.2%, branches 97.5%; no mutant of the top fell in the
changed lines), and the encapsulation buffer's unit testbench was extended for
the path (first counted cycle after reset, first slot after the slot pulse,
four ports at full rate, flushes beside writes, random valid patterns). A
review of the change against the requirements worked the reset, full-rate,
flush and timing cases and found the logic sound and the placement unplanned
(rows W1 to W6 of the design review).

Three placements
----------------

Each trial was built from the same synthesised netlist and partition views to
global routing, 8 threads. Figures are the global router's congestion tables of
the stage.

==================================  ==============  ============  ===========  ============
figure                              release 1.0     RTL only      region per   one region
                                    (r13)                         pair         at the median
==================================  ==============  ============  ===========  ============
overflow, first pass                1,504           3,949         5,053        6,873
overflow, final                     1,842           3,720         stage fails  stage fails
gcell edges short of tracks         0               0             142          418
overflow in the SRAM row            1,727           240           419          121
overflow in the band                8               2,846         1,316        3,910
overflow in the pin strip           n/a             57            2,351        1,713
setup at global routing (SS)        -9.89 ps        -39.87 ps     not reached  not reached
hold at global routing (FF)         +5.47 ps        +5.52 ps      not reached  not reached
==================================  ==============  ============  ===========  ============

- RTL only. The placer put the selects in the band above partition 1 and most
  staging registers in the channels of pairs 1 and 2. The row cleared, but the
  band between x 100 and 300 um overflowed on M2, M4 and M6. Tracing the nets
  of the overflowed band gcells through their buffers, the largest groups were
  the data of ports 2 and 3 on their way west to the selects (2,274 net
  crossings) and the decapsulation readers' data on its way from the east half
  to ports 0 and 1 (1,717). Setup at global routing fell to -39.87 ps on
  ``credit_return`` into partition 3 and partition 3 into ``pair_data``.
- A region per pair in the band below each pair's channel (28 um wide, the
  staging registers with the selects found through their data inputs, 768
  cells a pair). Every data pin then reaches all four regions, so all 1,024
  crossbar nets cross the band between the pairs, and the cells pushed out of
  the regions filled the pin strip at the foot of the fabric gap. Global
  routing stopped with 142 gcell edges short of tracks.
- One region for the whole crossbar at the median of the four ports' pin groups
  and the four channels (x 133 to 177 um), which makes the sum of bus lengths
  least, so at most three buses cross any cut. The 3,107 cells and the 2,048
  nets that meet there overflowed the band above partition 1 (2,618
  horizontal, 1,003 vertical) and again the pin strip. Global routing stopped
  with 418 edges short of tracks.

.. image:: ../doc/images/fcoe_adapter_overflow_pair_staging.png

(RTL only, final global route.)

.. image:: ../doc/images/fcoe_adapter_overflow_pair_regions.png

(Region per pair, first pass.)

.. image:: ../doc/images/fcoe_adapter_overflow_staging_hub.png

(One region at the median, first pass. All three drawn by
``scripts/overflow_map.py``; the first-pass maps read the stage's first
congestion report with the clock stage's DEF, since the failed stages wrote
none.)

Cause and decision
------------------

The west-east split of the SRAM row sets the wiring. Ports 2 and 3 stand below
the decapsulation half and ports 0 and 1 below the encapsulation half, so 512
encapsulation and 512 decapsulation data nets must cross the middle of the top
whatever the write path. In the released layout the encapsulation side of that
traffic ends in the SRAM row and uses M6 over the SRAMs. Staged per pair, it
ends in the band, which also carries the decapsulation readers' buses and the
fabric side's logic, and whose 44 um of height gives about 1,300 horizontal
tracks against about 1,800 nets at the worst cut (*estimate*, from the tracks
of M4 and M6 after the layer adjustments and the nets' spans). The change adds wire where
capacity is least, so it was withdrawn: the RTL, the specification and the
floorplan are back at the released write path. The overflow stays open at its
released figure and cause. A fix would have to change the floorplan's halves
(for example, the two buffers' pairs interleaved under their own ports, or the
crossbar spread over M6 above the partitions), which no trial here tested.

Not run: detailed routing or sign-off of any of the three layouts.
