Outlines from the placed areas
==============================

With ``CDC_DEPTH`` at 4 and the area passes of ``r03_top_area.rst`` the placed
designs no longer filled their outlines: the partition came to 51.2% against
58%, and the top to 48.9% against 52%, so the floorplan check failed on both.
We cut the partition to 94.5 x 131.22 um (height only, so that four partitions,
the fabric gap and the channels still fit the top's south edge) and the top to
441.0 x 264.6 um, keeping its 5:3 shape and the SRAM row with its pair
channels. Both levels were synthesised and placed again from commit 3d8181b
with the new outlines (``make place``, 8 threads).

::

  fc_port      utilization pass 58.0% against 58% (within 3 points)   3_1_global
  fcoe_adapter utilization pass 52.8% against 52% (within 3 points)   3_place
               channels pass partitions 6.16, fabric gap 29.92, 6.16 um
               orientation pass 16 SRAMs in 8 mirrored pairs

============  ===========  ============  =======  =========  ============  =====
level         outline um   cells synth   WNS ps   worst ps   utilization   SLVT
============  ===========  ============  =======  =========  ============  =====
fc_port       94.5x148.5   37,373        0        +59.7      51.2%         n/a
fc_port       94.5x131.22  37,373        0        +64.4      58.0%         1.7%
fcoe_adapter  461.1x276.8  46,088        0        +4.3       48.9%         n/a
fcoe_adapter  441.0x264.6  46,088        0        +20.0      52.8%         6.6%
============  ===========  ============  =======  =========  ============  =====

The worst setup path of the partition runs from a receive-side drop flag into
a 32-bit counter of ``port_regs`` through its adder, and the top's from
``u_enc_buffer.flush_queue`` into ``u_enc_buffer.next_cell``. Both have slack
at ideal clocks, so the RTL was left alone.

The top's placed netlist holds about 77,000 cells besides the tap cells, of
which 17,800 are BUFx2 and 4,500 BUFx3 from repair on the long nets between
the SRAM row, the logic band and the partitions' pins. The SLVT share counts
the placed instances without tap cells. Clock trees are not built, so hold,
skew and insertion are not judged here.
