Plentywood-FCOE specification
=============================

The adapter joins four 64GFC Fibre Channel ports to one 256-bit FCoE stream of
the switch fabric. Frames received on an FC port are delineated and checked,
wrapped in Ethernet, VLAN and FCoE headers, given an Ethernet FCS and stored in a
shared frame buffer until fabric egress takes them. Frames arriving on fabric
ingress take the reverse path to an FC transmit link. The switch holds six
adapters for its 24 FC ports.

The block is built in ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) as a top level,
``fcoe_adapter``, with four hardened copies of one port partition, ``fc_port``
(``u_port0`` to ``u_port3``). The ports, the stream protocols and every register
are given in the interface specification. This document gives the structure,
the rules behind the behaviour seen at those ports, and the arithmetic behind
the main sizes.

Figures marked *estimate* rest on an assumption that no run has measured yet,
most often the typical-only SRAM model.

Plan
----

Levels and units
~~~~~~~~~~~~~~~~

=================  =========  ================  ==============================================
unit               level      clock             job
=================  =========  ================  ==============================================
``rx_delineate``   fc_port    ``fc_rx_clk``     finds SOF, EOF and R_RDY in any lane, checks
                                                frame length, counts frames
``rx_crc``         fc_port    ``fc_rx_clk``     FC CRC over 128 bits a cycle
``rx_fifo``        fc_port    both              ``CDC_DEPTH`` entries of two FC words
``encap``          fc_port    ``core_clk``      aligns content to beats, adds header and
                                                trailer
``fcs_gen``        fc_port    ``core_clk``      Ethernet FCS, 256 bits a cycle, pipelined
``fcs_check``      fc_port    ``core_clk``      FCS of frames from the top
``decap``          fc_port    ``core_clk``      strips headers, restores SOF and EOF
``tx_fifo``        fc_port    both              ``CDC_DEPTH`` entries of two FC words
``tx_framer``      fc_port    ``fc_tx_clk``     sends frames, R_RDY and idles
``credit_ctrl``    fc_port    ``fc_tx_clk``     R_RDY ledger and transmit BB_Credit
``port_regs``      fc_port    ``core_clk``      the partition's registers and counters
``bank_calendar``  top        ``core_clk``      the 16-cycle bank-pair calendar (a copy
                                                of port 0's column runs in every
                                                ``fcs_gen``)
``queue_manager``  top        ``core_clk``      queues, next-cell table, free list and
                                                occupancy of one direction
``enc_buffer``     top        ``core_clk``      encapsulation half of the frame buffer,
                                                its queue manager and egress scheduler
``dec_buffer``     top        ``core_clk``      decapsulation half of the frame buffer and
                                                its queue manager
``fabric_rx``      top        ``core_clk``      FCS and length check, parsing and routing
                                                of fabric ingress
``fabric_tx``      top        ``core_clk``      merges data, PFC frames and configuration
                                                responses onto fabric egress
``pfc``            top        ``core_clk``      pause timers for received PFC, pause state
                                                and PFC frames to send
``config_unit``    top        ``core_clk``      configuration requests, top registers,
                                                ``cfg_*`` bus to the partitions
=================  =========  ================  ==============================================

The encapsulation path runs ``rx_delineate``, ``rx_crc``, ``rx_fifo``,
``encap``, ``fcs_gen``, ``enc_buffer``, ``fabric_tx``. The decapsulation path
runs ``fabric_rx``, ``dec_buffer``, ``fcs_check``, ``decap``, ``tx_fifo``,
``tx_framer``. SRAMs, clock gates, clock muxes and synchronizers are reached only
through their wrappers (``sram_256x128``, ``clock_gate``, ``clock_mux``,
``sync_cell``, ``reset_sync``).

Floorplan
~~~~~~~~~

The top is a rectangle of 441.0 by 264.6 um with its long side to the south
(first sized at 461 by 277 um, and cut to the placed areas in run r08; the
integration notes give the final placement of every partition and pin). Every
wide interface meets the port-group neighbour on the south edge, in the
neighbour's order: port 0, port 1, the fabric pins, port 2, port 3.

- A strip of top rows 4.05 um high runs along the south edge and holds the
  buffers of the FC pins.
- The four partitions, 94.5 by 131.22 um each (first 148.5 um high), stand on
  that strip in the order
  0 to 3 from the west. Their FC pins are on their south edge, their ``enc``,
  ``dec``, ``cfg``, ``credit_return``, ``enc_flush``, ``enc_slot_sync`` and clock
  pins on their north edge.
- The fabric gap between partitions 1 and 2 is 29.9 um wide. The fabric input and
  output registers sit at its foot, each egress register with the gates that
  feed its data input alone, so that ``fabric_out_ready`` reaches them over a
  short fan-out tree. The fabric bus climbs the gap to the logic band, partly on
  M7 over the partitions.
- The 16 SRAMs stand in one row along the north edge, the west half for
  encapsulation and the east half for decapsulation. Each bank pair is two
  SRAMs mirrored so that their pin edges face a shared channel, which holds the
  pair's address, data and read-mux cells.
- The logic band between the SRAM row and the partitions holds the crossbars,
  both queue managers, ``pfc`` and ``config_unit``, with ``fabric_rx`` and
  ``fabric_tx`` close to the gap.

Both outlines were first sized from the first synthesis (see Utilization); the
figures of this paragraph are those of the first outline. Along the
south edge, the core is 460 um wide. Four partitions of 94.5 um, the 29.9 um
fabric gap and the channels of 5.7 um (partitions 0 and 1) and 6.2 um
(partitions 2 and 3) take 420 um, and 20 um is left at each end. Partition
origins sit on the M5 track and site grid, which is why the gap and the two
channels differ slightly from their nominal 30 and 6 um. Along the north edge,
the SRAM is 16.72 by 84 um with every pin on one long edge (M4), so a bank pair
with its 11.98 um channel is 45.4 um. Neighbouring pairs stand 0.96 um apart,
because abutted SRAMs bring their M4 edges within the spacing rule, so the row
takes 370.4 um. The strip (4.05 um), the partitions (148.5 um) and
the SRAM row (84 um) leave a logic band about 39 um high. Every plain channel
is at most 12 um, the fabric gap aside.

A port has 265 signal pins (128 + 4 + 1 in, 128 + 4 out) over its 94.5 um,
2.8 pins per um, on M5. The fabric has 530 signal pins. Placed every fourth
track on M5 and M7 together (0.192 um and 0.256 um), they need about 58 um, so
they spread from the gap under the south edges of partitions 1 and 2 and reach
the gap on M6 and M7 above the partitions' M5.

Clocks, modes and resets
~~~~~~~~~~~~~~~~~~~~~~~~

=================================  ==========  =====================================
clock                              period      use
=================================  ==========  =====================================
``core_clk``                       888.88 ps   top and the core side of every
                                               partition
``fc_rx_clk[N]`` (partition:       2352.94 ps  receive side of port N, recovered by
``fc_rx_clk``)                                 the lane, asynchronous to all others
``fc_tx_clk[N]`` (partition:       2352.94 ps  transmit side of port N, within
``fc_tx_clk``)                                 100 ppm of receive, asynchronous
``scan_clk``                       5000 ps     every register, shift mode only
=================================  ==========  =====================================

There are two modes. In ``func`` the constraints hold ``scan_mode`` and
``scan_en`` at 0. In ``shift`` both are 1 and only ``scan_clk`` runs. Each level
muxes its own clock roots to ``scan_clk`` through ``clock_mux``, selected by
``scan_mode``. Every register is a scan flop, and chains stay within one clock
domain, eight chains at each level.

Resets are synchronous, active low and one per domain: ``core_rst_n``,
``fc_rx_rst_n[N]`` and ``fc_tx_rst_n[N]``. Each level synchronizes every raw
reset in its own domain with ``reset_sync``, so that no raw reset reaches logic.
The top's logic takes its reset one register after the synchronizer, and the
``fabric_in_ready`` register loads from the synchronizer's output, so that
ingress is stopped in exactly the cycles in which the top is in reset. A beat
taken before that belongs to a frame that the reset discards, like every frame
the buffers hold.
Note that the top and the partitions release ``core_rst_n`` through separate
synchronizers and can leave reset a cycle apart, which the registered ``ready``
of every boundary stream covers.

Frame formats
-------------

Byte and lane order of the 128-bit FC word and the 256-bit beat are given in
the interface specification. On the FC link, byte 0 of lane 0 goes first. In a
beat, byte 0 is ``data[255:248]``.

FC frame and ordered sets
~~~~~~~~~~~~~~~~~~~~~~~~~

An FC frame is a SOF ordered set, its content and an EOF ordered set. The
content is the 24-byte FC header, a payload of 0 to 2112 bytes in whole words
and the 4-byte CRC, so 7 to 535 words. SOF and EOF may sit in any lane. The CRC
is the Ethernet CRC-32 over header and payload (polynomial 0x04C11DB7, reflected,
preset to all ones, complemented, sent least significant byte first).

======================  ============  =====  ===========================================
field                   header bytes  bits   use
======================  ============  =====  ===========================================
D_ID                    1 to 3               byte 1 domain, byte 2 area (fabric routing
                                             of the reverse direction)
CS_CTL                  4             7:5    priority of the frame
S_ID                    5 to 7               low half of the FCoE source MAC
======================  ============  =====  ===========================================

Every ordered set starts with K28.5 (0xBC) and is flagged in its word's control
bits. Transmit uses the byte 1 shown. Receive also accepts 0xB5 in byte 1 of EOFn,
EOFt and EOFa, and 0xAA in byte 1 of EOFni (the other running disparity).

===========  ===============  ==================
set          bytes 0 to 3     FC-BB-5 code byte
===========  ===============  ==================
Idle         BC 95 B5 B5
R_RDY        BC 95 4A 4A
SOFf         BC B5 58 58      0x28
SOFi2        BC B5 55 55      0x2D
SOFn2        BC B5 35 35      0x35
SOFi3        BC B5 56 56      0x2E
SOFn3        BC B5 36 36      0x36
EOFn         BC 95 D5 D5      0x41
EOFt         BC 95 75 75      0x42
EOFni        BC 8A D5 D5      0x49
EOFa         BC 95 F5 F5      0x50
===========  ===============  ==================

Receive classifies each flagged lane as follows.

- Outside a frame, a known SOF starts a frame. A lane with byte 1 = 0xB5 and
  bytes 2 and 3 equal that is neither a known SOF nor an EOF is an unknown SOF:
  it starts a frame that is marked as a length error. A SOF starts a frame only
  when no other ordered set follows it in the same word. An EOF outside a frame
  (its SOF was lost) is ignored, so the far end loses that frame's credit until
  the next link reset. R_RDY is counted for transmit credit. Every other ordered
  set is a fill word.
- Inside a frame, a known EOF ends the frame. A SOF ends the frame as a length
  error and starts the next one. Any other flagged lane ends the frame as a
  length error, and an R_RDY among them is still counted for credit.
- A frame whose content passes 535 words is closed as a length error in the
  word that takes it past 535. The content lanes that follow are outside a frame
  and the EOF that ends them is ignored, so the frame costs the far end one
  credit and earns one R_RDY.
- Unflagged lanes outside a frame are ignored.

Frames may follow one another with any spacing, EOF and SOF adjacent included,
and a SOF may share a word with the previous frame's EOF in any later lane.

Transmit places at least six ordered sets between an EOF and the next SOF, and
may start a SOF in any lane. Between frames it sends idles and R_RDYs only.

FCoE encapsulation
~~~~~~~~~~~~~~~~~~

``encap`` turns an FC frame with C content bytes into an Ethernet frame of
C + 40 bytes: a 32-byte header, the content, a 4-byte trailer and the FCS.

=========  ==========================================================
bytes      contents
=========  ==========================================================
0 to 5     destination MAC: the port's FCF MAC register
6 to 8     source MAC, high half: the port's FC_MAP register
9 to 11    source MAC, low half: the frame's S_ID
12 to 13   0x8100
14 to 15   TCI: priority (CS_CTL bits 7:5) in bits 15:13, DEI 0,
           VLAN register in bits 11:0
16 to 17   0x8906
18         version 0 in bits 7:4, bits 3:0 zero
19 to 30   zero
31         SOF code byte
32 on      FC content, header first (beat 1 starts with header byte 0)
C+32       EOF code byte
C+33..35   zero
C+36..39   Ethernet FCS over bytes 0 to C+35
=========  ==========================================================

A full-size frame (C = 2140) is 2180 bytes, 69 beats, with 28 empty bytes in the
last beat. A frame that failed on receive still leaves ``encap`` as a frame of at
least one beat, with ``enc_bad`` on its last beat. Its contents are not defined,
and the top frees it.

``decap`` accepts tagged frames (content from byte 32) and untagged frames
(EtherType 0x8906 at byte 12, content from byte 28). It ignores the version and
reserved bytes, restores SOF and EOF from their code bytes and drops the
trailer. If the FCS fails, the frame is already leaving on the link, so it is
closed with EOFni in place of its EOF and counted.

PFC frame
~~~~~~~~~

Received PFC frames may carry an 802.1Q tag, which is skipped. Sent PFC frames
are untagged, 64 bytes, 2 beats.

=========  ==========================================================
bytes      contents
=========  ==========================================================
0 to 5     01-80-C2-00-00-01
6 to 11    adapter MAC (top registers)
12 to 13   0x8808
14 to 15   opcode 0x0101
16 to 17   class-enable vector, bit p for priority p (sent: 0x00FF)
18 to 33   eight pause times of 2 bytes, priority 0 first
34 to 59   zero
60 to 63   FCS
=========  ==========================================================

One pause quantum is 512 bit times of the Ethernet port that exchanges PFC
frames with the adapter. Its length in core cycles is set in PAUSE_QUANTUM
(section "PFC"). The reset value of 2.0 cycles is 512 bit times on the 256-bit
bus at the core clock, which release 1.1 used at every rate.

Configuration request and response
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration uses EtherType 0x88B5. A request may carry an 802.1Q tag, which
shifts the fields below by 4 bytes. The response is untagged and 64 bytes. A
request of any good length acts, and its bytes from 24 up to the FCS are
ignored. The destination MAC of a request is not checked.

=========  ===========================  ==================================
bytes      request                      response
=========  ===========================  ==================================
0 to 5     destination MAC              the request's source MAC
6 to 11    source MAC                   adapter MAC
12 to 13   0x88B5                       0x88B5
14 to 15   sequence number              the request's sequence number
16         opcode: 0x00 read,           request opcode OR 0x80
           0x01 write
17         target: 0 to 3 port N,       the request's target
           4 top
18         register address             the request's address
19 to 22   write data, big-endian       read data, or the request's data
                                        for a write
23         ignored                      status: 0x00 done, 0x01 error
24 to 59   ignored                      zero
60 to 63   FCS                          FCS
=========  ===========================  ==================================

Frame buffer
------------

Cells and bank pairs
~~~~~~~~~~~~~~~~~~~~

The buffer is 16 SRAMs of 256 words by 128 bits (64 KB), 8 for each direction,
used as 4 bank pairs of 256 bits. A cell is 8 beats (256 bytes), so each
direction holds 128 cells. A frame starts a new cell, on any bank pair s, and s
is stored with the frame. Beat w of a cell lies in bank pair (s + w) mod 4, at
row 2c or 2c + 1 of cell c.

Bank rows hold the complement of the written data, because the flops on both
sides of the SRAMs offer their inverted outputs for free. The buffers invert again
on the way out, so nothing outside them sees it, but a test that reads SRAM
contents directly must invert them. The ``fabric_out_*`` pin registers and the
partition bus copies hold their complement in the same way and drive their pins
from the flops' inverted outputs.

The calendar
~~~~~~~~~~~~

Each direction runs a fixed 16-cycle calendar, counted from the end of core
reset. The fabric-side stream (ingress writes for decapsulation, egress reads for
encapsulation) owns bank pair t mod 4 in cycle t. In round r (cycles 4r to
4r + 3) port r is left out, and the three other ports own the three other
pairs. Port p owns pair (t + O[(r - p) mod 4]) mod 4, with O = (left out, 1, 3,
2). Every port therefore runs port 0's column shifted by p rounds, which is what
lets identical partitions keep their own copy of it (F is the fabric side, Pn is
port n):

=====  =====  =====  =====  =====
cycle  pair0  pair1  pair2  pair3
=====  =====  =====  =====  =====
0      F      P3     P1     P2
1      P2     F      P3     P1
2      P1     P2     F      P3
3      P3     P1     P2     F
4      F      P0     P2     P3
5      P3     F      P0     P2
6      P2     P3     F      P0
7      P0     P2     P3     F
8      F      P1     P3     P0
9      P0     F      P1     P3
10     P3     P0     F      P1
11     P1     P3     P0     F
12     F      P2     P0     P1
13     P1     F      P2     P0
14     P0     P1     F      P2
15     P2     P0     P1     F
=====  =====  =====  =====  =====

=====  ======  ======  ======  ======
round  port 0  port 1  port 2  port 3
=====  ======  ======  ======  ======
0      out     2       3       1
1      1       out     2       3
2      3       1       out     2
3      2       3       1       out
=====  ======  ======  ======  ======

No two requesters ever meet on a bank pair, so the crossbars are set by the
cycle count and need no arbitration. Every port has 12 slots in 16 cycles and
meets every pair three times, at most 9 cycles apart (8 cycles without it).

The top sends each partition ``enc_slot_sync``, a one-cycle pulse in top
calendar cycle 4p for port p. The partition's FCS generator restarts its copy
of port 0's column from it, so it knows, two cycles ahead, which pair the top
will offer in each cycle.

In-order transfers
~~~~~~~~~~~~~~~~~~

Ports write and read their beats strictly in order, in their own slots, with no
staging or reorder buffer on the port side.

- A frame's first beat may go into any slot of its port, and its pair becomes
  the frame's start pair s. Beat w must use a slot of pair (s + w) mod 4.
- Within one round a port's slots run through consecutive pairs. Of the
  rotation-symmetric tables, the offsets (1, 3, 2) bring the next pair in order
  back soonest after a round boundary. A port that keeps to the order gets one beat
  every two cycles in steady state (16 beats in 32 cycles), against 0.193 beats
  a cycle that a 64GFC port needs with full-size frames. All four ports get the
  same rate, because their slot patterns are rotations of one another.
- Encapsulation: ``fcs_gen`` loads a beat into its output register (the
  ``enc_*`` pins) only when it will sit in the top's boundary register in a slot
  of its pair, two cycles later. The top writes it from that register in that
  cycle. A non-first beat that arrives outside a slot of its pair drops the frame
  and fires an assertion. This does not happen with a correct partition. The
  frame is still credited, but it counts in ENC_BAD only when its eop beat is
  itself misaligned, oversize or bad.
- Decapsulation: each port's reader reads the beats of its current frame in
  order in the port's slots, while its registered copy of ``dec_ready`` is high.
  The SRAM output goes straight into the ``dec_*`` boundary registers.
- Encapsulation egress reads pair t mod 4 in cycle t, in order from the frame's
  start pair, into a three-entry queue that drives the egress stream. Three
  entries are needed because a read is issued before the egress ready for the
  cycle its data lands is known. Once a frame's first beat is read, a frame
  leaves at one beat a cycle while egress is ready, so a full-size frame takes
  69 consecutive cycles.
- Between two frames, egress spends 4 cycles releasing the last cell, choosing
  the next queue and fetching its first cell, and then waits up to 3 cycles for
  the frame's start pair. There are therefore 4 to 7 idle cycles between
  back-to-back frames on the egress stream while ``fabric_out_ready`` is high
  from 6 cycles before the first frame's sop beat is first offered. After a
  stall the gap can be shorter, down to none. A port reader of the decapsulation
  side has the same 4 cycles and then waits up to 8 cycles for a slot of the
  start pair.

Fabric ingress keeps a staging store in ``fabric_rx``, because
``fabric_in_valid`` may fall inside a frame. A beat becomes eligible three
cycles after it is stored, when the checks of an end beat are known. Beat w of a
frame leaves the store in a cycle congruent to its first beat's plus w modulo 4,
so it meets its pair. After a cycle without a beat the next beat waits up to 3
cycles, and beats arriving meanwhile queue behind it. The store holds at most 6
beats (3 waiting for their checks and 3 during a slot wait), because the wait
only shrinks while beats follow back to back. It has 6 entries, an assertion
checks that no seventh beat is held, and ``fabric_in_ready`` never falls for
room.

Queues, cells and the free list
-------------------------------

Each direction's queue manager keeps 32 queues (port x 8 + priority) as linked
lists of cells: head, tail and occupancy in cells per queue, a next-cell table
and a free list, all in flip-flops. A frame is linked onto its queue only at its
last beat. A frame that ends bad is freed instead. The rules below keep every
cell with exactly one owner, and the queue manager model checks them.

- A cell is taken at the first beat of each cell from the writer's spare, a
  free cell held ready in a register. The spare stays until it is taken, and the
  next spare is the lowest free cell of the writer's region other than the
  present one, searched when a cell is taken or while no spare is held.
- Each writer has its own region of cells, so two writers taking cells in one
  cycle always get different cells. In encapsulation each port is a writer with
  a region of 32 cells and links only its own queues (8p to 8p + 7), which an
  assertion checks. Decapsulation has one writer and one region of 128 cells.
- Freed cells can be taken again from the next cycle.
- A frame linked onto a queue whose last cell is read in the same cycle takes
  the head from the enqueue, since the empty test uses the occupancy after the
  read.
- The port limit counts the open frame's cells. A frame refused a cell at the
  limit is closed at its last beat, its cells freed and the frame credited.
- A decapsulation queue's occupancy counts a cell from the cycle after it is
  taken until the cycle after it is released. Takes and releases reach the count
  from registers, one cycle after the shared access, and the count and its
  threshold tests are updated together in that cycle, so XOFF and the lossy
  refusal see a release one cycle after the access. The encapsulation queue
  manager keeps no occupancy.

Encapsulation:

- Each port may hold at most 27 cells. A frame that would need a 28th cell is
  dropped, its cells are freed, it is counted (ENC_EXCESS) and it is still
  credited.
- The egress scheduler starts frames only from queues whose priority is not
  paused by received PFC. A frame in progress always finishes. Among eligible
  queues it takes one frame from each in round-robin order. Frames of one queue
  leave in the order received.
- When a frame's last cell is freed (sent, freed as bad, or dropped as excess),
  ``credit_return`` pulses for its port in the next cycle. A frame sent on
  egress frees its last cell in the cycle after its last beat is read. A dropped
  frame (bad, excess, oversize, misaligned or flushed) is freed whole, whatever
  its number of cells, in the cycle after its last beat reaches the boundary
  register, from a map of each port's open-frame cells. A frame still open when
  its port starts a flush gets no last beat, because the partition clears its
  pipeline, so it is freed whole in the first cycle of the flush with no beat in
  the boundary register. A port can thus free at most two frames in one cycle,
  one sent and one dropped. The pulses pass
  through a pending count, so the second pulse follows in the next cycle.

Decapsulation:

- A frame goes to queue (port, priority) with the port chosen by D_ID bytes 1
  and 2 against each port's PORT_ID (the lowest matching port wins) and the
  priority taken from the VLAN PCP (untagged: 0).
- A frame of a lossless priority (PFC_ENABLE bit set) is always admitted. Should
  the buffer run out of cells inside such a frame, the frame is dropped and
  counted (DEC_DROPPED). This does not happen while the fabric keeps to the
  pause response time assumed below.
- A frame of a lossy priority is dropped at its first beat and counted when
  free cells are at or below SHARED_XOFF or its queue holds XOFF_CELLS or more,
  so lossy traffic never uses the shared headroom.
- A frame that is dropped after taking cells waits in one of four discard
  records for a walker, which frees one cell a cycle and has the shared access
  first. Ingress has no backpressure, and frames of two beats or more cannot
  fill four records before the walker frees a nine-cell frame.
- Each partition takes frames from its eight queues in round-robin order, only
  while it has transmit credit for them. Frames of one queue leave in the order
  received.

Credit
------

Receive
~~~~~~~

Each port advertises three credits of full-size frames. Every frame received
earns exactly one R_RDY in the end, whether stored, freed as bad, dropped as
excess or dropped inside the partition. The exception is an FC link reset, after
which both ends start afresh. Frames received from the start of the reset until
the link starts, including a frame whose SOF arrives in the first cycle after
``fc_rx_rst_n`` rises, earn no R_RDY. A frame whose SOF was lost also earns
none, because its EOF is ignored.

The transmit side keeps the R_RDY ledger in ``fc_tx_clk``. Its inputs cross as
Gray counts that step by one at most per cycle: frames the receive side passed to
the core side, frames it dropped whole at the front end, and ``credit_return``
pulses. The ledger holds two counts.

- The balance: frames received and not yet answered with R_RDY.
- The owed count: R_RDYs due now. In normal operation one R_RDY is owed for each
  ``credit_return`` and for each frame dropped at the front end.

While the core side is down, and until the transmit side has repaid, every frame
in the balance is owed, because the buffer that held the rest was discarded. The
core side keeps the front end dropping new frames until the transmit side
reports that repayment is done, so no frame of the new core epoch enters the
balance before normal accounting resumes. Frames dropped meanwhile are answered
by the partition itself, and the R_RDY of such a frame may leave from its SOF on,
before its EOF.

Repayment depends on the order in which the counts reach the ledger. Every frame
passed to the core side before the reset must be in the balance before
repayment ends, and no ``credit_return`` pulse of the new core epoch may be
counted against the old balance. The partition has no marker for the core
reset. It keeps the order by time instead.

- The port's core side starts work only after both ends of its crossings have
  acknowledged the reset: the ``rx_fifo`` handshake with the receive side, which
  clears ``rx_fifo``, and the ``credit_return`` count with the transmit side.
  The transmit side takes the core side as down even while its own link is down.
- The ledger stays in repayment for 32 FC cycles after the ``credit_return``
  count is up again. The passed and dropped counts lag by about 6 FC cycles, so
  every frame passed before the reset reaches the balance well within that time.
- Until the transmit side reports repayment done, the receive side drops every
  frame and the partition passes no ``credit_return`` pulse to the ledger, so
  no pulse of the new epoch can meet the old balance.

A transmit reset restarts the ledger in repayment too, which answers every frame
in the balance at once. The link therefore starts after a flush only once the
transmit side reports repayment done, as after a core reset, or the first frames
after the restart would earn two R_RDYs.

For verification the ledger reduces to two rules. When a link is quiet (every
frame sent to the port has been freed or dropped), R_RDYs sent since the link
started equal frames received since then. At any time, R_RDYs sent never exceed
frames received less the port's frames still stored in the adapter.

R_RDYs collect in the ledger, so two or more R_RDYs due in one cycle leave in
successive ordered-set slots. Received R_RDYs, up to four per word, collect in a
pending count in ``fc_rx_clk`` so that the Gray count to ``fc_tx_clk`` steps by
one at most per cycle.

Transmit
~~~~~~~~

The transmit BB_Credit count is TX_CREDIT at link start, less one for every
frame started and plus one for every R_RDY received. The partition takes a frame
from the top only when it has credit for it beyond the frames it already holds,
so frames waiting for credit stay in the decapsulation buffer and count towards
its pause thresholds. The transmit side hands the core side one grant for each
frame it has credit for beyond the grants not yet matched by a frame start, and
the core side takes a frame only against a grant. A link reset ends the credit
that the grants stood for, so during the flush the core side gives back every
grant it has not used, and the frames it still holds count against the new
credit. ``tx_framer`` starts a frame only when ``tx_fifo`` holds the frame's
last entry or is full.

Within a gap, due R_RDYs go first. The next frame starts once at least six
ordered sets have followed the EOF, it has credit and no further R_RDY is due.
A frame in progress is never interrupted, and no fill word is ever sent inside a
frame, so R_RDYs that fall due during a frame leave right after its EOF.

PFC
---

Sending: each decapsulation queue has an XOFF state, set when its occupancy
reaches XOFF_CELLS and cleared when it falls below XON_CELLS (set wins if both
hold). XON_CELLS must be at least 1, because a count of 0 is never below it, so
a queue would keep its XOFF state for good. The adapter takes a write of 0 as
written, and a priority then stays paused until XON_CELLS is raised. A shared state is set while free cells are at or below SHARED_XOFF. The
pause state of priority p is PFC_ENABLE[p] AND (the OR of its four queues' XOFF
states, OR the shared state). ``pfc`` requests a PFC frame whenever the pause
state of any priority changes, and, while any priority is paused, again every
PAUSE_QUANTA core cycles after the last one started. A write that lowers
PAUSE_QUANTA below the cycles already counted ends the running interval at
once, and the interval asks for one frame however long that frame waits. A
sent frame carries the whole state, taken when ``fabric_tx`` builds it, 6 or
more cycles before its first beat enters the egress pipeline: PAUSE_QUANTA for
a paused priority and 0 for the others. If the state changes again while a
frame waits, one frame carries the latest state. A frame whose first beat has
entered the egress pipeline is sent as it is, even while it waits behind a
stall of ``fabric_out_ready``, and one frame with the latest state follows it.
After a core reset ``pfc`` sends one frame with every time 0, so that a fabric
paused before the reset resumes at once.

The refresh interval counts core cycles, while the frame asks the far end for
PAUSE_QUANTA quanta of its own rate, PAUSE_QUANTA x q cycles, where q is the
port's quantum in core cycles (5.76, 2.88 or 1.44). The interval is therefore
1/q of the pause time: 17.4% at 100 Gb/s, 34.7% at 200 Gb/s and 69.4% at
400 Gb/s. With ``fabric_out_ready`` high, a refresh frame starts at most 80
cycles after it falls due: up to 69 cycles behind a full-size data frame in
progress, up to 8 to build it, and the egress pipeline's cycles. The pause at
the far end stays unbroken while PAUSE_QUANTA x (q - 1) is above 80 cycles,
that is with PAUSE_QUANTA at least 20 at 100 Gb/s, 50 at 200 Gb/s and 200 at
400 Gb/s, which leaves a few cycles of margin. With a smaller value the far end
may resume for up to 80 - PAUSE_QUANTA x (q - 1) cycles before the next frame
reaches it, and cycles with ``fabric_out_ready`` low add to that. The reset
value of 0xFFFF gives 65,535 cycles against a pause at the far end of 377,481.6,
188,740.8 and 94,370.4 cycles.

Receiving: a good PFC frame, at its last beat, loads the pause timer of every
priority whose class-enable bit is set with its time, in quanta. A priority is
paused while its timer is not zero. Each timer also holds the time left in its
current quantum, in 1/256 core cycle, which the load sets to one quantum. In
every cycle while the count is not zero this time falls by one cycle, and where
one cycle or less was left the count falls by one and a new quantum is added
to the time left. A timer at zero holds there, with its clock gated off. A
timer loaded with n quanta therefore reaches zero exactly ceil(n x Q) cycles
after its load, where Q is the quantum in effect (PAUSE_QUANTUM, or 1.0 where
its integer part is 0). Received pauses at the three port rates are:

========  =============  ==============  ===============  ======================
port      one quantum    PAUSE_QUANTUM   Q in cycles      longer than asked by
========  =============  ==============  ===============  ======================
100 Gb/s  5.12 ns        0x5C3           5.76171875       0.030% + under 1 cycle
200 Gb/s  2.56 ns        0x2E2           2.8828125        0.098% + under 1 cycle
400 Gb/s  1.28 ns        0x171           1.44140625       0.098% + under 1 cycle
========  =============  ==============  ===============  ======================

Each setting is the rate's quantum in core cycles, 0.8889 ns each, rounded up
to the next 1/256, so a pause is never shorter than asked while the register
holds the port's setting. At the largest time, 65,535 quanta, the pause at
400 Gb/s lasts 94,463 cycles against 94,370.4 asked (92.6 cycles, 0.098%,
longer). At 200 Gb/s it lasts 188,926 against 188,740.8, and at 100 Gb/s
377,595 against 377,481.6.

The supported range of PAUSE_QUANTUM is 0x100 to 0x7FF (1.0 to 7.996 cycles,
ports of 576 Gb/s down to 72 Gb/s). The register has 11 bits, so a write keeps
bits 10:0 and ignores the rest (0x900, 9.0 cycles for 64 Gb/s, is stored as
0x100). A value below 0x100 reads back as written, and the timers then count
one quantum a cycle.

A load in the cycle where the timer would reach zero wins. A write of
PAUSE_QUANTUM takes effect in one cycle between the request's last beat and
the start of its response. Each timer works out its next quantum a quantum
ahead, so the quantum in progress and the one after it may keep the old length,
and later quanta take the new one. A timer loaded at about the time of the
write may also run its first two quanta at the old length. A core
reset clears every timer, so a pause in progress ends with it, and returns
PAUSE_QUANTUM to 0x200. Software must write the port's setting again after each
core reset. Until then received pauses are timed at 2.0 cycles a quantum, which
is short at 100 and 200 Gb/s. PFC_ENABLE does not affect received PFC. At the
reset value a pause of n quanta lasts exactly 2n cycles, the longer of the two
lengths that release 1.1 gave, depending on the phase of its shared count.

PAUSE_QUANTUM has its own clock gate, like the other top registers. Each
timer's count keeps its clock gate, which opens at a load and at the end of
each quantum. The time left in the current quantum (its whole cycles, and
whether it is whole: its fraction decides nothing before the quantum ends) and
the time left after its end (worked out a quantum ahead, so that no adder
stands between the end of a quantum and the next one) have a second gate per
timer, open while the count is not zero. A registered copy of the quantum less
one cycle serves all timers. The 142 registers that ECO 1 adds (11 for
PAUSE_QUANTUM, 11 for the step and 15 for each timer) are scan flops on
``core_clk`` and stand in its chains.

The egress scheduler sees a pause 8 core cycles after the PFC frame's last beat
is on ``fabric_in_*`` (6 cycles to the timer load and 2 to the pause state), and
chooses no frame of that priority from then on. The reader then reads no first
beat of that priority, and a chosen frame whose first beat is not yet read goes
back to the head of its queue until the pause ends. A frame whose first beat is
already read leaves, and that beat reaches ``fabric_out_*`` 4 cycles after its
read while ``fabric_out_ready`` is high. No frame of a paused priority therefore
starts on fabric egress later than 24 core cycles after that last beat, counting
only cycles with ``fabric_out_ready`` high, whatever control frames meet it.

``fabric_tx`` merges at frame boundaries in this order: a PFC frame, then a
configuration response, then data. The boundary is decided when the egress
reader reads a data frame's first beat. A PFC request takes the builder from a
response whose first beat has not been taken, and that response is built again
after the PFC frame. The reader starts no data frame while a PFC frame is
requested or a response is valid, while either waits for the builder or is
built, or until its frame has left the merge stage. A data frame whose first
beat is already read goes ahead of a control frame requested after that. A data
frame's first beat therefore reaches ``fabric_out_*`` within 10 cycles of the
scheduler's choice, and 8 more for each control frame that starts on egress
ahead of it, unless its priority is paused in between and it goes back to its
queue. A data frame then leaves one beat a cycle, 69 cycles for a full-size
frame, whatever control frames surround it.

Configuration
-------------

``fabric_rx`` passes a good 0x88B5 frame to ``config_unit`` at its last beat. Up to
four requests wait, counted from acceptance until their response starts on
fabric egress. A fifth is dropped and counted (CFG_DROPPED) and gets no
response. ``config_unit`` serves requests one at a time in arrival order. It answers
top registers itself and sends partition requests over that port's ``cfg_*``
bus, one outstanding, and decides the status byte from its own address map. A
write is in effect everywhere before its response starts on fabric egress.

Resets of one domain
--------------------

No port accepts a transfer while the logic behind it is in reset. Every crossing
FIFO and Gray count clears both its ends together through a handshake: the side
in reset raises its flag and holds its pointers until the other side
acknowledges that it has stopped reading them. The frame in progress is dropped
as bad on the side that is up. No stale word and no false credit is read.

Core reset alone
~~~~~~~~~~~~~~~~

- The top and the core side of every partition are reset. Both buffers, every
  queue, the PFC state, the configuration queue and every counter are cleared,
  and the registers return to their reset values.
- ``fabric_in_ready`` is low. ``fabric_out_valid`` is low, and a frame cut on
  egress is never completed, so the fabric discards it.
- The FC domains keep running. Receive drops every frame whole at the front end.
  Transmit cuts a frame in progress with EOFni and sends idles and the R_RDYs
  owed.
- The ledger repays every frame in its balance, which covers the frames the
  buffer held and every frame dropped meanwhile. Transmit credit and received
  R_RDYs are unaffected.
- Each partition's core side waits until its crossings are up again, then
  16 cycles more, and then for repayment to be reported done, before it
  accepts frames and passes ``credit_return`` again.
- After the reset, ``pfc`` sends one PFC frame with all times zero. A core reset
  is not a link reset, so the far ends keep their credit.

Receive reset of one port
~~~~~~~~~~~~~~~~~~~~~~~~~

An ``fc_rx_rst_n[N]`` pulse is a link reset of port N. The frame being received
is cut and reaches the core side marked bad, or not at all. A frame whose EOF
was on the pins in the ``fc_rx_clk`` cycle before the first cycle with
``fc_rx_rst_n`` low may still be cut, as it is still in the receive pipeline.
A cut frame that
reached the core side counts once in RX_FRAMES and once in RX_LEN_ERR. The
partition starts the flush below, which also frees the cells of the cut frame
already stored, and the link restarts with fresh credit at both ends.

Transmit reset of one port
~~~~~~~~~~~~~~~~~~~~~~~~~~

An ``fc_tx_rst_n[N]`` pulse is also a link reset of port N. ``fc_tx_data``
shows idles while in reset. The partition takes the rest of a ``dec`` frame in
progress and discards it, then keeps ``dec_ready`` low until the link is up
again, so frames for the port wait in the decapsulation buffer. The flush below
follows.

Link reset flush
~~~~~~~~~~~~~~~~

An FC link reset restarts credit, so the port's old frames must leave the
encapsulation buffer without ``credit_return``. Otherwise they would hold the
port's 27 cells against the far end's fresh credit and later return R_RDYs for
frames sent before the reset. The sequence is:

1. The partition sees either FC domain of the port go down and raises
   ``enc_flush``. Its receive side drops every new frame (RX_DROPPED), its
   transmit side sends idles without R_RDY, and it ignores ``credit_return``.
   No frame starts and no R_RDY of the old link leaves from the tenth
   ``fc_tx_clk`` cycle after the first cycle in which ``fc_rx_rst_n`` is low,
   or from the fourth after the first cycle in which ``fc_tx_rst_n`` is low. A
   frame in progress on transmit is sent to its end at a receive reset, and is
   cut by idles without an EOF at a transmit reset.
2. While the top sees ``enc_flush``, it frees every stored frame of the port
   without ``credit_return``, drops every beat from the port, including the rest
   of a frame in progress, lets a frame of the port already on egress finish and
   frees it uncredited. The part of a frame in progress already stored is freed
   as soon as the boundary register holds no beat, since its last beat never
   comes. ``enc_ready`` is low meanwhile, so the partition cannot
   drain its pipeline through ``enc``. It clears ``encap`` and ``fcs_gen``
   itself and discards the entries ``rx_fifo`` offers, which no RX counter
   counts.
3. When the port holds no cell, its boundary register holds no beat and no frame
   of it is on egress, the top raises ``enc_flushed``.
4. The partition lowers ``enc_flush`` once every one of these holds: the flush
   has lasted at least 31 core cycles, no receive frame is open at its side,
   both FC domains are out of reset with their crossings up, the transmit side
   reports repayment done, and ``enc_flushed`` is high. The 31 cycles cover a
   frame that the receive side accepted just before it saw the hold, whose
   first entry shows about 20 core cycles later. With these conditions no frame
   from before the reset is left in ``rx_fifo`` or on ``enc`` when the link
   starts, which would otherwise be stored and credited after the restart.
5. The top lowers ``enc_flushed`` when it sees ``enc_flush`` low.
6. When the partition sees ``enc_flushed`` low, the link starts: the ledger is
   cleared, frames are delivered again, ``dec_ready`` may rise and STATUS shows
   the link up. Transmit credit is TX_CREDIT as the register holds it when STATUS
   shows the link up, loaded a few ``fc_tx_clk`` cycles later.

A further FC reset during the flush extends it at step 4. A core reset during
the flush empties the buffer, and the link starts at step 6 once the core side
is up. The far end must treat the port as down from the start of the reset until
STATUS shows it up, and then starts with three credits.

Sizes and margins
-----------------

Cells per frame
~~~~~~~~~~~~~~~

An FC frame with C content bytes (C = payload + 28) becomes C + 40 bytes, so it
takes ceil((C + 40) / 32) beats and ceil(beats / 8) cells. A full-size frame
takes 69 beats and 9 cells, as does every frame with more than 2,008 content
bytes. The smallest FCoE frame the adapter accepts is an untagged one of
64 bytes, which takes 2 beats and one cell.

Buffer budget
~~~~~~~~~~~~~

Encapsulation: 3 credits x 9 cells x 4 ports = 108 of 128 cells. A port that
keeps its BB_Credit therefore never finds the buffer full, and the limit of
27 cells a port (3 x 9) means a sender that exceeds its credit loses only its own
excess frames. A paused priority keeps its frames and their credits, which is
how pause state holds back the FC senders.

Three credits cover the credit round trip at line rate with full-size frames.
A sender starts frame 1 at time 0 and finishes frame 3 after 3 x 136 FC cycles
= 960 ns. Frame 1 is fully received after 320 ns. It then needs about 30 ns
through ``rx_fifo`` and ``encap``, at most 3 x (69 + 7) + 69 + 7 = 304 egress
cycles = 270 ns behind three other ports' frames, and 15.3 ns for the R_RDY,
about 640 ns in all. This leaves 320 ns of margin.

Pause headroom and the shared threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We assume that the fabric starts no new frame of a paused priority later than
64 core cycles after the last beat of the PFC frame leaves fabric egress, and
finishes a frame already started. Integration must confirm this figure. From the
cycle a threshold is crossed, fabric ingress can deliver one beat a cycle for:

==============================================================  ======
step                                                            cycles
==============================================================  ======
state compared and registered                                   1
``pfc`` raises its request                                      1
egress frame in progress finishes (full size)                   68
PFC frame built and sent (6 pipeline cycles and 2 beats)        8
fabric pause response (assumed)                                 64
beats accepted but not yet holding a cell (boundary register,   8
parsing, staging)
total                                                           150
==============================================================  ======

The worst mix fills these 150 cycles with the smallest frames, 2 beats and one
cell each, and then starts the largest frame at the end of the fabric's response
window, which the fabric finishes:

==============================================================  ======
frames                                                          cells
==============================================================  ======
smallest frames in the 150 cycles                               75
full-size frame started at the end of the window (69 beats)     9
headroom                                                        84
==============================================================  ======

This is the headroom every XOFF needs. Reserving it for each of 32 queues is
impossible (32 x 84 is far beyond 128), and per-queue thresholds alone fail. Even
at one cell, each priority collects about 18 full-size cells before its pause
takes effect, and eight priorities would need 144 cells. The shared state
reserves one headroom for the single ingress stream, so SHARED_XOFF must be at
least 84. Its default of 88 cells gives 4 cells of margin and leaves 40 cells,
four full-size frames, for normal queueing. XOFF_CELLS and XON_CELLS default to
two full-size frames and one.

The protocol model states the rule in frames: SHARED_XOFF must be at least the
number of priorities times the frames the fabric starts in the response window
times the cells of the largest frame, plus the cells of the largest frame less
one. It gives each priority its own window, which is on the safe side. With one
ingress stream for every priority the window is one span of that stream, which
is what the table counts. The window starts when a priority's state rises, not
when a PFC frame reaches the fabric, so it includes a PFC frame already in
flight without the new state.

The shared threshold keeps the buffer from overflowing, but not each queue
within its own headroom. A queue takes at most XOFF_CELLS − 1 cells, the frame
that crosses the threshold and the frames the fabric starts in the response
window, and the rule that a priority is paused while any of its queues is in
XOFF is what keeps it there.

The shared threshold costs no throughput. Once the fabric resumes, the first new
beat arrives about 150 cycles after free cells rise above the threshold. In that
time four ports at line rate drain at most 4 x 150 / 360 full-size frames, about
15 cells, far less than the 40 cells in use.

Throughput by frame size
~~~~~~~~~~~~~~~~~~~~~~~~

The fabric bus carries 256 bits at 1.125 GHz, 288 Gb/s. Four FC ports carry
4 x 128 bits at 425 MHz, 217.6 Gb/s. At line rate an FC frame with C content
bytes takes (C / 4 + 8) / 4 FC cycles with SOF, EOF and six ordered sets, and
ceil((C + 40) / 32) beats. Three limits apply.

- Port slots: a port writes or reads in order at about 0.5 beats a cycle. At
  line rate a port needs 0.19 beats a cycle with full-size frames and at most
  0.30 with the smallest, so the slots never limit encapsulation. On the
  decapsulation side the reader also loses 4 to 12 cycles between frames, which
  keeps the smallest frames (payload below 16 bytes) at about 85% of the link
  (*estimate*, from the slot pattern).
- Egress start gap: egress needs beats + 4 to 7 cycles for each frame. The load
  of four ports at line rate is
  4 x 425 MHz x 4 / (C / 4 + 8) x (beats + gap) / 1.125 GHz.
- Credit round trip: with three credits a port sends at most three frames per
  round trip, from a frame's SOF on ``fc_rx_data`` to its R_RDY on
  ``fc_tx_data``. The round trip is the frame's own time on the link, about
  50 ns of fixed latency (receive front end and crossing 14 ns, ``encap`` and
  ``fcs_gen`` 8 ns, slot wait and link in the top up to 9 ns, choice and first
  read 4 to 7 ns, release 2 ns, R_RDY 11.6 ns) and one core cycle per beat
  (*estimate*, from the pipeline depths). Time on the far end's side of the
  pins adds to it.

=======  =====  =====  =====  =========  ============  ============  ==========
payload  C      beats  cells  FC cycles  egress load   round trip    one port
                                         (gap 4 to 7)  (estimate)    by credit
=======  =====  =====  =====  =========  ============  ============  ==========
0        28     3      1      3.75       282 to 403 %  58 ns         46 %
16       44     3      1      4.75       223 to 318 %  60 ns         56 %
64       92     5      1      7.75       175 to 234 %  69 ns         79 %
128      156    7      1      11.75      141 to 180 %  80 ns         100 %
256      284    11     2      19.75      115 to 138 %  103 ns        100 %
512      540    19     3      35.75      97 to 110 %   147 ns        100 %
1024     1052   35     5      67.75      87 to 94 %    237 ns        100 %
2048     2076   67     9      131.75     81 to 85 %    416 ns        100 %
2112     2140   69     9      135.75     81 to 85 %    427 ns        100 %
=======  =====  =====  =====  =========  ============  ============  ==========

What this means for each size:

- One port alone reaches line rate from about 120 bytes of payload (150 bytes if
  the fixed latency is 60 ns). Below that, the three credits limit it to three
  frames per round trip, 40 to 50% for an empty payload, whatever the bus does.
- Four ports at once reach line rate from about 660 bytes of payload whatever
  the start pairs, and from about 380 bytes when every frame finds its start
  pair at once. Below that, egress carries 1.125 GHz / (beats + 4 to 7) frames a
  second for the four ports together, about 25 to 35% of line rate each for an
  empty payload.
- Full-size frames use 81 to 85% of the egress and leave at one beat a cycle.

No size loses frames. When a limit applies, frames wait in the buffer, R_RDYs
are late and the senders wait for credit, within the 27-cell port limit.
Decapsulation is limited by the FC links, since 288 Gb/s of ingress exceeds what
four links take.

Crossing FIFO depth
~~~~~~~~~~~~~~~~~~~

Each side keeps its pointer in a Gray-coded register that drives the
synchronizer with no logic between, and the synchronizers have 3 stages. Take
``rx_fifo``: an entry written at FC edge 0 is seen by the core after at most
3 core cycles plus one for phase (3.56 ns, 1.51 FC cycles), read, and its read
pointer changes at the next core edge. The FC side captures that change at FC
edge 2, resolves it through edges 3 and 4, and can write the slot again at
edge 5. The round trip is therefore 5 FC cycles, and at most ``CDC_DEPTH``
entries can be written in any 5 consecutive FC cycles. ``tx_fifo`` has the same
round trip in the other direction.

An entry holds two FC words of one frame. We counted the entries written in any
5 consecutive cycles over every content length and SOF lane:

===============================  ===================  ===================
spacing between frames           entries in 5 cycles  entries in 6 cycles
===============================  ===================  ===================
six ordered sets (FC minimum)    3                    4
two ordered sets                 4                    4
none (EOF and SOF adjacent)      4                    5
===============================  ===================  ===================

The smallest depth that holds line rate is 3 entries for frames spaced as FC
requires, and 4 for any spacing at all. Every accepted depth (4 to 12, even)
therefore holds line rate, and 4 still holds it with one more register on either
side of the crossing when frames keep the FC spacing. Long frames need only
0.5 entries a cycle. Depths are even because a Gray cycle of even length exists
for every even depth. With one word an entry, as first planned, depth 4 carries
only 4 words in 5 cycles and fails.

``CDC_DEPTH`` defaults to 4. At depth 8 the partition synthesised to about
40,000 cells, well above the 24,000 instances planned, so we take the accepted
depth nearest the plan, the smallest.

Synchronizer depth
~~~~~~~~~~~~~~~~~~

We use the failure-rate estimate of "Chapter 2. Timing and synchronisation",
section 2.1. A synchronizer fails with probability
P = t_a x f_c x exp(−t_w / tau) for each data change, where t_a is the aperture,
f_c the sampling clock, t_w the resolution time and tau the flop's time
constant. With f_d data changes per second, MTBF = 1 / (P x f_d). Our formula
reproduces the section's example (2.59e17 s).

Assumptions (*estimate*, no run measured them): tau = 20 ps and t_a = 20 ps for
an ASAP7 scan flop at SS, 0.63 V, 100 C, and 110 ps of each stage's period lost
to clock-to-output, setup and uncertainty.

The count: each port has 8 Gray-coded buses (the two pointers of each FIFO, and
the counts of received R_RDYs, of frames passed and dropped by the receive
side, and of ``credit_return`` pulses) and about 20 single-bit
handshake and status flags, and each adapter synchronizes 21 raw resets. For six
adapters that is about 800 synchronizers. We bound every one by the worst pair,
sampling at 1.125 GHz a signal changing at 425 MHz. A Gray bus changes one bit at
a time, so it counts once.

============  ================  ===========================
stages        t_w (core_clk)    MTBF of the switch
============  ================  ===========================
2             779 ps            0.34 years
3             1558 ps           2.8e16 years
============  ================  ===========================

Three stages keep the switch above 1,000 years for any tau up to 33 ps. Two
stages would need tau under 17 ps. We use 3 stages in every synchronizer
(``SYNC_STAGES``). Crossings that sample at 425 MHz have far more margin.

R_RDY return
~~~~~~~~~~~~

A freed buffer must reach the link as R_RDY within 4 core cycles plus 5 FC
cycles (3.56 + 11.76 = 15.3 ns) when the link is between frames. We count from
the clock edge at which the frame's last cell enters the free list, which is
also the edge that loads ``credit_return``.

=========================================================  =========
step                                                       cycles
=========================================================  =========
``credit_return`` register in the top                      0 core
partition boundary register                                1 core
credit count Gray register                                 1 core
second pulse of one cycle, in the top's pending count       up to 1 core
first synchronizer stage, including phase                  1 FC
second and third stages                                    2 FC
ledger and the framer's output register                    1 FC
=========================================================  =========

The count is decoded from the last synchronizer stage with no register behind
it, and the ledger takes counts that arrive in a cycle as due at once. A single
pulse takes 2 core and 4 FC cycles, 11.6 ns. The second of two frames freed in
one cycle takes 3 core and 4 FC cycles, 12.1 ns, which leaves one core and one FC
cycle of the limit. The framer's output register drives the pins with no logic
after it.

Timing budgets
--------------

Top ports
~~~~~~~~~

The top's port budgets (FC receive input 1.06 ns, FC transmit output 1.18 ns,
fabric ingress input 356 ps, fabric egress output 400 ps, scan 40% of the
period) are the specification's limits. Setup uncertainty is 30 ps on
``core_clk`` and 60 ps on the FC clocks, hold uncertainty 8 ps. Crossing paths
are bounded to one ``core_clk`` period (888 ps) with ``set_max_delay
-ignore_clock_latency`` and have no hold check, so Gray-coded bits arrive within
a period of each other.

Partition ports
~~~~~~~~~~~~~~~

Every signal crossing a partition boundary is driven from a register and
captured into a register, clocks, resets and scan controls aside. The budget of
a path between a top register and a partition register is:

==================================================  =========
share of the core_clk period                        ps
==================================================  =========
period                                              888.88
setup uncertainty                                   −30
skew across the hierarchy                           −100
top: clock-to-output and the route to the pin       −460
partition: pin to register, setup                   −298.88
==================================================  =========

The partition's constraints set 500 ps as input delay on its ``core_clk``
inputs (the top's clock-to-output and wire) and 560 ps as output delay on its
``core_clk`` outputs (wire and setup at the top's boundary register), with a
minimum of 20 ps on inputs and 0 ps on outputs. The FC ports pass through one
buffer in the top's strip. We give that and the strip wire 40 ps, so the
partition sets 1.10 ns input delay on ``fc_rx_*`` and 1.22 ns output delay on
``fc_tx_*``. Scan ports get 40% of their chain's clock period in the functional
mode, and 2 ns of the 5 ns scan period in shift mode. Budgets count from the
mean clock arrival at the registers.

Each partition's timing views carry both modes: they are written with
``scan_clk`` created beside the functional clocks and ``scan_mode`` and
``scan_clk`` free, so each clock pin has its own arcs and insertion delay, and
the top selects the mode by case analysis on its clock ports. Beside each view
the partition writes each clock's register count and mean clock arrival from
its pin, timed in that clock's own mode (``scan_clk`` in shift mode, the others
in functional mode) at pin transitions of 0 to 100 ps in steps of 20 ps. The top
reads it at the transition its partition pin sees when it balances its scan
tree and measures its skew schedule. Read at an ideal transition with the scan
mode free, the mean put the partitions' registers 10.6 to 13.2 ps earlier than
flat timing does.

Clock plan
~~~~~~~~~~

``core_clk`` enters mid-south at the foot of the fabric gap, passes the clock
mux, climbs the gap and is spread by the top's tree to the top registers, the
SRAMs and each partition's ``core_clk`` pin. The nominal insertion of an
ordinary register is 500 ps at SS: 300 ps to a partition pin and 200 ps inside
it. The limit is 595 ps from the pin to any register of either level, and skew
is at most 100 ps across the hierarchy, scheduled offsets excluded.
``fc_rx_clk[N]`` and ``fc_tx_clk[N]`` enter on port N's pin group and go
straight into partition N, with at most 350 ps of insertion (320 ps inside the
partition). Inside a partition each of its three domains, ``core_clk``
included, has at most 80 ps of skew.

Skew schedule
~~~~~~~~~~~~~

Three groups are clocked apart from the 500 ps of ordinary registers. Each
offset must land within 15 ps of its declared value at the slow corner,
measured against the mean of the ordinary ``core_clk`` registers of both levels.
The top's tree builder builds the groups from latencies set on their clock pins
(``flow/fcoe_adapter/clock_schedule.tcl``); a routed trim stage then measures
each late group on the extraction and adds one clock buffer ahead of its pins
on each driving net until it lies within half a buffer's step (11.7 ps) of its
offset. An early group is built by the tree alone.

=============================  =========  ========  ===============================
group                          insertion  offset    reason
=============================  =========  ========  ===============================
SRAM clock pins                420 ps     −80 ps    read data crosses the bank-pair
                                                    mux to the logic band in one
                                                    cycle
occupancy counts of the        560 ps     +60 ps    update and threshold compare
decapsulation queue manager                         of a count in one cycle
and their clock gates
(``u_count_gate``)
fabric egress output           340 ps     −160 ps   fabric egress output delay
registers and                                       from the ``core_clk`` port
``fabric_in_ready``
=============================  =========  ========  ===============================

SRAM (*estimate*, typical-only SRAM model with the 10% derate): clock to read
data 218 x 1.1 = 240 ps. The read path is 240 ps, the bank-pair mux 60 ps,
300 ps of route to the far port's ``dec_*`` boundary register, 25 ps setup and 30 ps
uncertainty, 655 ps, plus 21 ps of OCV. The write path is 50 ps clock to
output, 300 ps of route, 60 ps of address mux, 55 ps SRAM setup and 30 ps, plus
21 ps, 516 ps. Moving the SRAM clock 80 ps early balances both at about 596 ps.
Neither side costs hold, because the SRAM captures earlier and its 218 ps
clock-to-output covers the 80 ps on the read side.

Occupancy: the group is the 32 counts of 8 bits in ``u_dec_buffer`` (each
queue's ``u_count_gate`` and the flops it clocks). The XOFF and full flags stay
on the plain clock, and the encapsulation queue manager has no occupancy
registers. The late offset is limited by the insertion limit. 500 + 60 + 15 =
575 ps leaves 20 ps below 595 ps. The paths into these 256 registers then need
60 ps more delay for hold, which we expect to cost at most two buffers on each
short path (*estimate*).

Fabric egress: the outputs must be at the pins 888.88 − 400 − 30 = 458.88 ps
after the clock edge at the ``core_clk`` port. With 5% OCV on clock and data,
45 ps clock to output and 35 ps for the output buffer and the last 15 um,
1.05 x (I + 15 + 80) <= 458.88 ps gives an insertion I of at most 342 ps
including the 15 ps landing tolerance. We declare 340 ps, 160 ps early. The group is the pin stage of ``fabric_tx`` (``pin_data``, ``pin_valid``,
``pin_sop``, ``pin_eop`` and ``pin_empty``) and ``pin_in_ready`` of ``fabric_rx``.
The pin stage loads through an enable rather than a clock gate. A gate would sit
ahead of the early branch, and ``fabric_out_ready`` reaches its enable only one
gate after the 356 ps input budget, which missed the gate's setup by about 100 ps. The registers are held to the
foot of the fabric gap, beside their pins, where a short branch from the root reaches them. They drive only their
pins, and any internal copy is a separate register. A skid register between the merge stage and the pin stage takes
the beat that the pins cannot, so ``fabric_out_ready`` loads the pin stage alone and everything ahead of it sees a
registered ready. The stages that feed the pin stage have 888.88 − 160 = 728.88 ps. Hold into them is
easier, not harder. The sign-off check counts port budgets from the mean clock
arrival, which gives the egress outputs more room still. We meet the stricter
reading from the port, so that the neighbour may have any insertion.

Power grid
~~~~~~~~~~

The static IR limit of 3% per rail is shared out as 1.5% to the top and 1.5% to
each partition, because their drops add. Partitions use M1 to M5 with M4 and M5
straps and power pins on M5. The top adds M6 and M7 straps over everything,
joined to the partitions' M5 pins and the SRAMs' M4 pins. The SRAMs count 3 mW
each at full access, 48 mW for the 16.

Utilization
~~~~~~~~~~~

Utilization is standard-cell and macro area over core area, at the top less the
partitions' footprints. The targets are 58% in the partitions and 52% at the top.

The plan sized the partition at 77 by 93 um for 24,000 instances and the top at
360 by 216 um with 3,068 um² left for its own cells. Both were too small. The
partition's first synthesis (``CDC_DEPTH`` 8) gave 40,025 cells and 6,781 um²,
with 12,875 registers, so the partition grew to 94.5 by 148.5 um. After the scan
swap, port buffers and repair at placement its cells take 7,982 um², 58% of the
core. The top's own logic, mainly the two frame buffers and their queue
managers, needs far more than the plan left it. Its outline, 461 by 277 um, was
sized from the first placement, so that the SRAMs (22,470 um²) and the top's
own cells (14,220 um² at placement) take 52% of the core less the partitions'
56,130 um². The partition was made taller than wide so that four of them and the
SRAM row keep the top near 5:3.

The top's synthesised netlist must stay under 48,000 cells (1.5 times its
32,000-instance limit). With 4-beat staging and reorder buffers the two frame
buffers alone synthesised to about 70,000 cells. In-order transfers in the
ports' own slots remove those buffers and the SRAM request registers, and clock
gates replace enable muxes.

All cell counts below come from synthesis at the slow corner, before placement.

==============================  ====================  ===================================
level                           cells                 run
==============================  ====================  ===================================
partition                       about 40,000          first synthesis, ``CDC_DEPTH`` 8
top, partitions as black boxes  56,944                first synthesis
top, partitions as black boxes  46,367                after the area passes
==============================  ====================  ===================================

The area passes took the top from 56,944 to 46,367 cells, under the ceiling of
48,000 by 1,633 cells. The partition at the default ``CDC_DEPTH`` of 4 has not
been measured yet.
