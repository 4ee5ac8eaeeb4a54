First placement of both levels
==============================

Both levels were placed at the outlines of ``r02_first_synthesis.rst`` after
the scan flop swap and the chain stitching by location.

::

  fc_port      DPL-0009 Utilization: 58.4%   wns max 0.00  tns max 0.00
               worst slack max 48.21         worst slack min 9.14
  fcoe_adapter DPL-0009 Utilization: 73.4% of the free rows (52.3% by our
               definition, partitions' footprints out)

The top's first placement missed by 56.6 ps (TNS -2,867 ps). The failing paths
ran from each partition's scan outputs across the die to scan pins placed
mid-south. We put each partition's scan ends on its south edge with the top's
scan pins straight below, and the top then missed by 24.3 ps on paths from
``fabric_out_ready`` into ``u_fabric_tx.stage_data`` and ``u_config.waiting``.
The placement of the later RTL, in which that pin reaches only the pin stage's
enable through one gate, met the clock. We did not rerun the older RTL with the
new pins, so the share of each change is not known.

================  ======  ========  ===================================================
run               WNS ps  TNS ps    worst path
================  ======  ========  ===================================================
top, first        -56.6   -2,867    partition scan_out to mid-south scan pins
top, scan pins    -24.3   -299      fabric_out_ready into stage_data
top, latest RTL   0       0         u_dec_buffer reader to occupancy, +12.8 ps
fc_port           0       0         CRC state loop in fcs_check and fcs_gen, +48 ps
================  ======  ========  ===================================================

SLVT came to about 1% of the partition's instances and 5% of the top's. The
floorplan check passed on both levels. The clock trees are not built in this
run, so hold, skew and insertion are not judged here.
