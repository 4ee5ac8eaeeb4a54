Top-level testbench, first passes
=================================

The bench's eleven runs were built in Verilator on the RTL.

The first full pass gave 10 of 11. ``mixed_sizes`` failed:

::

  expected frame 392 on egress, saw frame 395
  R_RDYs reach the far end while the port still has frames stored

A directed probe showed every frame lost whose SOF sat in lane 1 or 2 of the
word that carried the previous frame's EOF. The receive CRC engine holds one
running state and gave that word's beat to the old frame, so the new frame lost
its first CRC beat and was dropped as a CRC error (and still credited). The
receive front end now finishes the old frame beside the engine from its state
and lane 0 of the shared word. The front-end testbench sweeps every EOF lane
with a SOF zero to two lanes later and failed 27 of 108 frames before the fix.

Two more faults showed up in the partition's own bench while the top bench ran:
a link reset with a frame on ``enc`` hung in the flush, since the top holds
``enc_ready`` low then, and a transmit reset answered the first frames after the
restart twice. Both were fixed in ``fc_port``.

==========  ======  ===========================================================
run         result  figures
==========  ======  ===========================================================
workload    pass    credit_wait_cycles 0, frame_beats 69, tx_gap_excess_cycles 0
11 runs     pass    after the receive fix; 25.5 s together in sign-off's run
==========  ======  ===========================================================

Each run was seen to fail once on a copy of the RTL with one planted fault.
The crossing FIFO regression (``make regress-depth``) passed at depths 4, 8 and
12, but at depth 4 a full-size frame that followed a merged PFC frame took 71
or 72 cycles instead of 69: the egress reader lost its place in the pair
rotation while the control frame went out. The egress fix in ``fabric_tx``
(design review F4) brought ``frame_beats`` to 69 at all three depths.
