Partition routed to GDS
=======================

The partition was taken from its placement through the clock trees, global and
detailed routing and fillers to a merged GDS, with setup and hold repaired at the
slow and fast corners in every stage. The floorplan, placement and outline are
those of ``r08_outlines.rst``, with the pins moved as described below. The whole
flow from the floorplan to the GDS takes about 2.5 minutes on 8 threads.

Clock trees
-----------

The first trees were built under the functional constraints, one for each of
``core_clk``, ``fc_rx_clk`` and ``fc_tx_clk``. In shift mode ``scan_clk`` passes
all three clock muxes, and the FC trees then reached their registers up to 60 ps
before the core tree. Shift paths between the domains missed hold at the fast
corner by up to 22.6 ps (TNS -5,058 ps), and repair took 2,250 buffers for them.
We now build the trees in shift mode, from ``scan_clk`` through the muxes, so one
tree balances the three domains. Each functional clock then sees its own branch:

::

  CTS-0901  Latency 77.5 - 301.8 ps, skew 224.4 ps, largest slew at a register 45.1 ps
  CTS-0928  By the timer the registers of scan_clk lie 72.4 ps apart

The latency range includes the clock gates, which the tree reaches early. At
sign-off the clock skew was 19.4 ps, the port skew 10.3 ps and the clock slew at
the registers 33.9 ps. The mean register arrivals at the slow corner were 224 ps
for ``core_clk``, 203 ps for ``fc_rx_clk``, 180 ps for ``fc_tx_clk`` and 262 ps
for ``scan_clk`` in shift mode.

The scan enable's input delay counted from the clock pin at first, so hold repair
padded it by the whole insertion delay (4,462 endpoints, 1,775 buffers). It now
counts from the registers' mean arrival, as the port budgets do.

Pins over the straps
--------------------

The first detailed route ended with 197 violations, all at the north and south
edges (M5 spacing to VDD and VSS, M4 end of line and minimum area). The pins are
placed before the grid, and 85 of them stood on the track of an M5 strap, just
above its end, so the router had no way down from them. The pins now move off the
strap tracks once the grid is built, keeping their order, and the route ends with
no violation. Every pin shifts right by a few tracks, so the partition's LEF
changes.

Figures by stage
----------------

Figures are the flow's own, with both corners loaded and estimated wires until
detailed routing, then wires extracted with the platform's rules.

==============  =========  =========  ========  ========  ==========  ========  =====  ===========
stage           setup SS   setup FF   hold SS   hold FF   shift hold  overflow  DRC    utilization
==============  =========  =========  ========  ========  ==========  ========  =====  ===========
placement       +46.0      n/a        +20.1     n/a       n/a         n/a       n/a    57.8%
clock trees     +35.5      +167.9     +27.9     +10.4     +10.3       n/a       n/a    60.9%
global route    +62.2      +181.6     +35.6     +11.6     +10.6       0         n/a    61.7%
routed          +79.3      +191.3     +34.2     +7.5      +6.7        n/a       0      61.7%
==============  =========  =========  ========  ========  ==========  ========  =====  ===========

Slacks are in ps and every TNS is 0. Placement is timed with ideal clocks at the
slow corner alone. The tree stage added 3,256 hold buffers, global routing 1,194
more. Hold buffers are 327 um2, 4.4% of the standard-cell area (7,452 um2). SLVT
cells are 2.6% of the instances. The scan enable's tree has 577 buffers and
inverters, and its slowest edge at a flop is 154 ps.

Sign-off
--------

Two whole runs were made on the final layout, before and after the scan output
fix below, and a run of slack, electrical and clocks before the clock ports had
buffers. The second whole run gave setup +85.7 ps and hold +7.1 ps, 8.75 mW and
0.18% IR drop. It passed lock, placement, size, design, lvs, grid, electrical,
parasitics, slack, corners, equiv, drc, routing, power, constrained, exceptions,
clocks, sdc and ir.

===========  ==================================================  ====================================
check        first finding                                       state
===========  ==================================================  ====================================
electrical   ``core_clk``, ``fc_rx_clk`` and ``fc_tx_clk``        fixed: a clock buffer at each pin
             drive their muxes with no buffer
structure    8 ``scan_out`` nets with drivers that can fight      fixed: stitching removes the tie and
                                                                  buffer that held each output low
structure    ``dec_empty[0]`` and ``[1]`` unread                  passes with the configuration's list
crossings    ``core_hold`` and ``flush_level`` unlisted           passes with the configuration's list
rtl          ``u_rx_front.u_crc.delay_valid[1]`` and ``[2]``      passes with the configuration's list
             differ from the RTL
gatesim      every run stops at the first cycle on the           open
             ``queue_manager`` open-frame assertion
bench        ``reset_fc_rx`` fails (second run only)              open
coverage     stopped by that run (second run only)                open
mutants      76.7% against 85%                                    open, listed as pending
===========  ==================================================  ====================================

The gate-level runs fail with the synthesised netlist as well as the routed one:

::

  [0] %Error: queue_manager.sv:136: Assertion failed in
      fcoe_adapter_tb.dut.u_enc_buffer.u_queues.g_open.g_open_count[0]:
      writer 0 holds more than nine cells in its open frame

The sign-off configuration has since listed the two crossings, the unread bits
and the merged CRC registers, and a run of structure, crossings and rtl alone on
the same layout then passed all three. The second whole run started before that
change. Its bench and coverage runs read a testbench that was being edited at the
time, and neither failure is traced to this layout.

Not checked
-----------

- The partition's LEF and Liberty views were not written again, so the top still
  reads the pins where they stood before they moved.
- The top was not taken past its placement. Its routing stages need a routing
  settings file of their own.
- Hold at the fast corner is the narrowest margin. Sign-off read it within
  0.5 ps of the flow's functional figure in both whole runs (10.3 against 10.7 ps,
  then 7.1 against 7.5 ps), and shift hold no worse than the flow did.
- The gate-level runs, the bench's ``reset_fc_rx`` run and coverage were not
  repeated after the configuration change.
