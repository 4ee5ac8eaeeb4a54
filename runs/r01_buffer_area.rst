Frame buffer trial synthesis
============================

The two frame buffers were synthesised alone at the slow corner as first
written, with the 4-beat port staging buffers, port reorder buffers and the
egress reorder buffer of the plan.

::

  enc_buffer  [FLOW-040] 35105 cells, 11931 of them registers, area 16770.5
  dec_buffer  34843 cells, 10904 registers, worst slack -210 ps

Together that is about 70,000 cells, against a top whose synthesised netlist
must stay under 48,000 (1.5 times the planned 32,000), with the fabric side
still to come. Registers were a third of the cells and an inverter followed
most of them, since the kit's flops have only a QN output and registers keep
their polarity.

Cause and fix
-------------

The staging and reorder buffers held 9,216 flops. They let a port write or
read its beats in any order of bank pairs, which the port does not need: with
the calendar a port that takes its pairs strictly in order still gets at least
0.50 beats a cycle, against 0.193 for a 64GFC port. We removed them, made the
partitions send each encapsulated beat only into a slot of its pair (from a
copy of the calendar started by ``enc_slot_sync``), made the calendar
rotation-symmetric so that every partition holds the same copy, and read
decapsulation beats in order straight into the ``dec_*`` boundary flops.

=============  ======  ======  ===========
unit           before  after   slack after
=============  ======  ======  ===========
enc_buffer     35,105  19,025  +2 ps (est)
dec_buffer     34,843  17,350  +2 ps (est)
=============  ======  ======  ===========

The throughput by frame size and the review rows for this change are in the
specification and the design review.
