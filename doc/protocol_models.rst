Protocol models
===============

The credit, pause and buffer protocol of the adapter is checked in two Murphi models before the
queue manager RTL is written. ``model/credit.m`` follows the messages between the FC senders, the
partitions, the two frame buffers, ``pfc`` and the fabric. ``model/queue_manager.m`` follows the
queue manager cycle by cycle, with its head, tail, occupancy and next-cell tables and its free list.
Both run under rumur (Debian package ``rumur``), whose generated C is compiled with
``cc -O2 -mcx16``. ``make -C model check`` runs both and fails on any error or on a run longer than
five minutes, and ``make -C model faults`` runs the broken variants described below and fails if
any of them is not caught. Neither target is part of CI.

Every model is run at the smallest size at which requests collide: two ports, so that two senders
meet in one buffer, on one egress and on one free list, and few cells.

Message model
-------------

Sizes
~~~~~

The sizes are scaled so that the budgets of the specification keep their ratios.

=====================================  ==============  ====================
quantity                               model           specification
=====================================  ==============  ====================
ports, priorities                      2, 2            4, 8
BB_Credit (receive and transmit)       3               3
cells of a full-size frame             2               9
cells a port may hold                  6               27
encapsulation cells                    12              128
decapsulation cells                    8               128
XOFF_CELLS, XON_CELLS                  2, 1            18, 9 (defaults)
shared free-cell threshold             5               derived in the specification
frames started while an XOFF is sent   1 per priority  from the pause response time
core resets, FC link resets per run    1, 1            any
frames on port 1's link (no credit)    2               any
=====================================  ==============  ====================

Encapsulation side
~~~~~~~~~~~~~~~~~~

Port 0 has a sender that keeps BB_Credit 3. Port 1 has a sender that ignores credit, so it fills its
share of the buffer and competes with port 0 for cells and for egress. Frames cross the FC link,
the receive side of the partition (``rx_fifo``), the ``enc`` stream and are stored at their last
beat on queue (port, priority). The egress takes any stored frame whose priority the fabric has
not paused, and its ``credit_return`` pulse reaches the transmit side, which sends one R_RDY. The
receive side may also mark a frame bad, and the top then frees it at once and still credits it.

The transmit side keeps four counts for its port: frames accepted less frames credited in this
core epoch, frames dropped by the partition, frames lost in a core reset, and ``credit_return``
pulses not yet answered by an R_RDY.

The receive side reports accepted and dropped frames and, once per core reset, a marker when it
sees the core side go down. These reach the transmit side in the order they were made, with any
delay. The top's notices (``credit_return`` pulses and one core-down notice per reset) also keep
their order.

A core reset discards the buffer, the egress frame and the pulses in flight, and puts a core-down
notice in their place. The receive side drops every frame while it sees the core side down, and
clears ``rx_fifo`` when it acknowledges the reset. The core side comes up only when the receive
side and the transmit side of every port have acknowledged. When the marker arrives, the
transmit side moves the accepted-less-credited count of the old epoch into the lost count and
repays it. Frames dropped during the reset are repaid from the dropped count.

An FC link reset of a port (either FC domain) drops the link and raises ``enc_flush``. The top
discards the port's stored frames without credit, lets the egress frame finish uncredited, drops
the port's ``enc`` stream, and raises ``enc_flushed`` when the port holds no cell, has no frame on
egress and nothing on its ``enc`` stream. The partition then lowers ``enc_flush``, waits for
``enc_flushed`` to fall, clears the ``credit_return`` crossing and restarts the link with full
credit at both ends.

Decapsulation side
~~~~~~~~~~~~~~~~~~

The fabric sends frames of one or two cells to any queue whose priority it has not paused. Each
port's transmit link drains its queues while its far receiver is not holding back R_RDY, and the
far receiver may stall at any time. Occupancy is counted in cells. Frame boundaries are not kept,
so a drain takes one or two cells, which covers every split of the queue into frames.

Every occupancy change updates the queue's XOFF hysteresis (set at ``XOFF_CELLS`` or more, cleared
below ``XON_CELLS``) and the shared flag (free cells at or below the shared threshold) in the same
step. A priority's pause state is the OR of its queues and the shared flag. A change of any state
requests a PFC frame, which carries every priority's state when egress grants it. Time moves in
steps of half the pause time, and a step passes only when no PFC frame waits, so a frame reaches
the fabric within half the pause time. In every step a priority whose state holds requests a
refresh. Since ECO 1 the refresh comes every PAUSE_QUANTA cycles, 1/q of the far end's pause
time where q is the port's quantum in cycles (69% at 400 Gb/s). The model needs only a refresh
that reaches the fabric within the pause time, which the specification bounds. The fabric may
start one more frame of a priority after that priority's XOFF is
requested, until a PFC frame carrying it arrives.

What it checks
~~~~~~~~~~~~~~

===========================================  ==========  ==============================================
property                                     kind        meaning
===========================================  ==========  ==============================================
sender credit conserved                      ownership   while the link is up, each of port 0's three
                                                         credits is at the sender, on the wire, in an
                                                         R_RDY, or owed by exactly one count
top credits every accepted frame             ownership   frames accepted in this core epoch are on
                                                         ``enc``, stored, on egress, or credited
port within its cell limit                   ownership   no port holds more than 6 cells
frame within credit dropped as excess        data        a sender within credit never loses a frame
encapsulation buffer full                    data        a port within its limit always finds a cell
credit_return for a frame never accepted     order       no pulse of the new core epoch is counted
                                                         against the old one
lossless frame finds no free cell            data        the decapsulation buffer never drops
queue within its XOFF headroom               order       a queue takes at most the crossing frame and
                                                         one more after it reaches ``XOFF_CELLS``
sender gets all credit back                  deadlock    from every state, port 0 can get all three
                                                         credits back with its link up
fabric resumes every priority                deadlock    from every state, the fabric can be left with
                                                         no priority paused
===========================================  ==========  ==============================================

The two liveness properties are the deadlock checks. Resets are bounded to one of each kind per
run, so once they are spent the credit has to come back by the normal path. Rumur's stuck-state
detection is off, because the pause and stall rules are always enabled.

What it leaves out
~~~~~~~~~~~~~~~~~~

- The encapsulation and decapsulation sides are run as two variants of the one model
  (``DECAP=false`` and ``ENCAP=false``). They share only the resets, and together they ran past
  five minutes.
- Beats, bank slots and cycle timing. Each frame moves as one message.
- The lag between the two Gray counts of the receive side, which the model treats as one ordered
  stream with its marker (see the decisions below).
- Port 1's R_RDYs, and the transmit BB_Credit count, which is replaced by a far receiver that
  stalls or resumes.
- More than one core reset and one link reset per run, link resets while the decapsulation side
  runs alone, and ``PFC_ENABLE`` (every priority is lossless).
- The fabric's response window is one frame per priority, which is more than the shared line
  allows, so the shared threshold is sized on the safe side.

Queue manager model
-------------------

The model has two write streams (ports 0 and 1), one read stream (the egress), four cells and one
queue per port. Each rule is one core cycle. In it each write stream may start a frame, take a new
cell, end its frame good or bad, or do nothing, and the read stream may read the head cell of a
queue. A frame has one or two cells, and a cell may be taken and its frame ended in the same
cycle, as happens when the last cell holds one beat. All tables are read at their registered
values and written at the end of the cycle.

- A cell is taken from the registered free list at the first beat of each cell. Port 0 takes the
  lowest free cell and port 1 the next. Cells freed in a cycle can be taken only in the next.
- Cells of a frame are chained as they are taken. The frame is linked onto its queue only at its
  last beat. A bad frame, or a frame that was refused a cell at the port limit of two cells, frees
  all its cells at its last beat.
- A read frees the head cell and moves the head to the next cell.
- When a frame is linked onto a queue whose last cell is read in the same cycle, the frame's first
  cell becomes the head. This is the only bypass. There is no stall, because a port within its
  limit always finds a free cell.
- Occupancy is updated with the enqueue and the read of the cycle, and the threshold flag is set
  from the updated value in the same cycle.

The model tags each cell with its queue, its place in its frame and the parity of its frame on
that queue, and the read side checks that each queue's frames come out whole and in order.

===========================================  ==========  ==============================================
property                                     kind        meaning
===========================================  ==========  ==============================================
every cell has exactly one owner             ownership   free list, one open frame, or one queue chain
occupancy counts the queue's cells           data        occupancy equals the chain length
threshold follows the updated occupancy      data        the flag is set at 2 cells and clear below 1
port within its cell limit                   ownership   queued and open cells of a port, at most 2
no free cell for a port within its limit     data        a cell is free when a port within limit asks
frame out of order or lost                   order       frames leave whole and in link order
every cell returns to the free list          deadlock    from every state all cells can be freed
===========================================  ==========  ==============================================

The model leaves out priorities (one queue per port), since a write stream holds one frame at a
time and a second queue adds no collision. At two priorities the run went past five minutes. It
also leaves out bank pairs, beats within a cell and the calendar.

Results
-------

Runs were made with 4 threads on the shared machine, while other jobs ran. ``make -C model check``
took 3 min 45 s in all, including rumur and the C compiler.

=========================  ==========  ===========  ========
model                      states      rules fired  run time
=========================  ==========  ===========  ========
credit, encapsulation      4,679,425   41,079,170   171 s
credit, decapsulation      270,348     1,816,880    7 s
queue manager              38,592      1,876,096    32 s
=========================  ==========  ===========  ========

No error is found in the three models as committed. Most of the encapsulation time is the
single-threaded liveness pass (about 110 s). It is the model closest to the five-minute limit, and
an earlier size with three frames on port 1's link took 220 s.

Broken variants
~~~~~~~~~~~~~~~

Each variant flips one rule (``FAULT``) or one size, and ``make -C model faults`` expects the named
property to fail.

==================================  =================================================  ==========================================
variant                             change                                             property that fails
==================================  =================================================  ==========================================
link_reset_keeps_frames             link reset restarts credit without the flush       top credits every accepted frame
core_reset_drops_uncounted          frames dropped during a core reset not counted     sender credit conserved
core_up_without_receive_ack         core side up before the receive side acknowledges  sender gets all credit back
rx_fifo_kept_over_core_reset        ``rx_fifo`` not cleared by the reset handshake     top credits every accepted frame
flushed_with_enc_busy               ``enc_flushed`` with frames still on ``enc``        top credits every accepted frame
stale_credit_after_restart          ``credit_return`` crossing kept over the restart   top credits every accepted frame
no_port_cell_limit                  no per-port cell limit                             port within its cell limit
core_down_lost_in_link_reset        core-down notice ignored while the link is down    sender gets all credit back
credit_before_marker                new-epoch pulses taken before the marker           credit_return for a frame never accepted
port_limit_below_credit             port limit 4 cells instead of 6                    frame within credit dropped as excess
buffer_below_port_limits            10 encapsulation cells instead of 12               encapsulation buffer full
xon_per_queue                       state from the changed queue only, not the OR      queue within its XOFF headroom
no_shared_threshold                 no shared free-cell threshold                      lossless frame finds no free cell
xon_threshold_zero                  hysteresis clears below 0 cells                    fabric resumes every priority
no_refresh                          XOFF not repeated while the state holds            queue within its XOFF headroom, or
                                                                                       lossless frame finds no free cell
qm_no_empty_bypass                  empty test on the registered occupancy             every cell has exactly one owner
qm_same_free_cell                   both ports take the same free cell                 every cell has exactly one owner
qm_late_compare                     threshold compared with the old occupancy          threshold follows the updated occupancy
qm_bad_frame_leaks                  bad frame frees only its first cell                every cell has exactly one owner
qm_occupancy_misses_read            read ignored when an enqueue meets it              occupancy counts the queue's cells
qm_limit_without_open_frame         port limit ignores the open frame's cells          port within its cell limit
qm_sequence_on_dropped_frame        a dropped frame takes a place in the queue order   frame out of order or lost
qm_excess_never_closed              a frame refused at the limit never ends            every cell returns to the free list
qm_cells_below_limits               3 cells for two ports of 2                         no free cell for a port within its limit
==================================  =================================================  ==========================================

The two liveness variants of the encapsulation side run with one port, so that the liveness pass
stays short. The whole set took about four minutes. With four threads the first failure found
can change from run to run, and ``no_refresh`` has been seen to fail either of its two properties.

Counterexamples and decisions
-----------------------------

The models found the following in the protocol as first written. Each is now a rule of the
specification and a case for the testbench.

- A ``credit_return`` of the new core epoch can reach the transmit side before the receive side's
  marker of the old one. The trace is a core reset, the core side up again, a frame accepted in
  the first cycles after it and freed at once as bad, and its pulse counted before the marker, so
  the repayment for the old epoch comes out one short. The transmit side now holds
  ``credit_return`` pulses from the core-down notice until the marker has arrived. Bench run
  ``reset_core``: a frame with a CRC error in the first cycle after the reset ends, then a check
  that the far end holds three credits.
- The fabric's response window for a priority starts when that priority's XOFF is requested, not
  when a PFC frame arrives. A PFC frame built before the priority's state rose does not carry it,
  so the window covers the frame already in flight, the wait for the next egress frame boundary
  and the next PFC frame. The headroom in the specification is sized from that. Bench run ``pfc``:
  a second priority reaches XOFF while a PFC frame for the first is being sent.
- With the shared threshold in place, an XON sent when only one queue of a priority is below XON
  no longer overflows the buffer in the model, but the other queue exceeds its own headroom. The
  per-queue headroom is ``XOFF_CELLS - 1`` plus the crossing frame and the response frames, and
  it is what the XON rule protects. Bench run ``pfc``: two congested ports on one priority, one of
  them draining.
- ``XON_CELLS`` of 0 can never be reached from below, so a priority stays paused for good once it
  set. The specification requires at least 1. Bench run ``config``.
- ``enc_flushed`` must also wait for the port's ``enc`` stream and ``rx_fifo`` to be empty, or a
  frame from before the link reset is stored and credited after the restart. Bench runs
  ``reset_fc_rx`` and ``reset_fc_tx`` with a frame in ``rx_fifo`` at the reset.
- The partition clears its ``credit_return`` crossing when it restarts the link, and the transmit
  side ignores ``credit_return`` while its link is down. With that rule, a frame on egress during
  a flush could even be credited without harm, but the specification keeps it uncredited.
- The restart could follow ``enc_flushed`` at once instead of waiting for it to fall again, since
  the top stores nothing of the port until it has seen ``enc_flush`` fall. We keep the wait.
- The core side comes up only after the receive side and the transmit side of every port have
  acknowledged the reset, and the transmit side counts a core-down notice even while its link is
  down. Without either, the marker is never matched and port 0 stays without credit. Bench run
  ``reset_core`` during ``reset_fc_tx``.
- Credit repayment is counted from frames received: the receive side counts every frame, accepted
  or dropped, and the model shows that frames arriving during a long core reset are repaid. Bench
  run ``reset_core`` with a reset of 2 us while the far end sends.
- In the queue manager, a frame linked onto a queue whose last cell is read in the same cycle must
  take the head from the enqueue, and two ports taking cells in one cycle must get different
  cells. Bench runs ``min_frames`` (minimum frames to one queue while it drains) and ``workload``
  (four ports writing at once).
- Link resets of the FC port stored at its 27-cell limit under pause: the plan's restart without a
  flush drops the new frames as excess and later returns R_RDYs for frames sent before the reset.
  Bench runs ``reset_fc_rx`` and ``reset_fc_tx`` with priority 3 paused and port 0 at 27 cells.
- Frames that end bad are freed whole. In encapsulation that happens in one cycle from a map of
  the port's open-frame cells, and in decapsulation cell by cell along the chain. A frame refused
  a cell at the port limit is closed at its last beat. Bench runs ``errors`` and ``credit``.
