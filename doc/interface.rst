Plentywood-FCOE interface
=========================

This is what is seen at the ports of ``fcoe_adapter`` and ``fc_port`` and in
their registers. Frame layouts (FC frame and ordered sets, FCoE encapsulation,
PFC frame, configuration request and response) are in the specification,
section "Frame formats", and the rules behind buffering, credit and pause in the
sections that follow it there.

Every port is synchronous to the clock named with it. Resets are synchronous and
active low. Widths are in bits.

Top ports
---------

====================  =====  ===  ================  ================================================
port                  width  dir  clock             meaning
====================  =====  ===  ================  ================================================
``core_clk``          1      in                     core clock, 1.125 GHz
``core_rst_n``        1      in   ``core_clk``      reset of the top and of every partition's core
                                                    side
``fc_rx_clk``         4      in                     receive clock of port N, 425 MHz
``fc_rx_rst_n``       4      in   ``fc_rx_clk[N]``  receive reset of port N
``fc_tx_clk``         4      in                     transmit clock of port N, 425 MHz
``fc_tx_rst_n``       4      in   ``fc_tx_clk[N]``  transmit reset of port N
``scan_clk``          1      in                     scan shift clock, 200 MHz
``scan_mode``         1      in   static            1 selects ``scan_clk`` for every register
``scan_en``           1      in   ``scan_clk``      1 shifts the chains
``scan_in``           40     in   ``scan_clk``      chain inputs; bits 8N+8 to 8N+15 belong to
                                                    ``u_portN``, bits 7:0 to the top
``scan_out``          40     out  ``scan_clk``      chain outputs, numbered as ``scan_in``
``fcN_rx_data``       128    in   ``fc_rx_clk[N]``  received FC word
``fcN_rx_ctrl``       4      in   ``fc_rx_clk[N]``  ordered-set flag per lane
``fcN_rx_valid``      1      in   ``fc_rx_clk[N]``  a word is present this cycle
``fcN_tx_data``       128    out  ``fc_tx_clk[N]``  transmitted FC word, one every cycle
``fcN_tx_ctrl``       4      out  ``fc_tx_clk[N]``  ordered-set flag per lane
``fabric_in_data``    256    in   ``core_clk``      ingress beat
``fabric_in_valid``   1      in   ``core_clk``      a beat is offered
``fabric_in_sop``     1      in   ``core_clk``      first beat of a frame
``fabric_in_eop``     1      in   ``core_clk``      last beat of a frame
``fabric_in_empty``   5      in   ``core_clk``      unused bytes at the end of the eop beat
``fabric_in_ready``   1      out  ``core_clk``      the adapter takes the offered beat
``fabric_out_data``   256    out  ``core_clk``      egress beat
``fabric_out_valid``  1      out  ``core_clk``      a beat is offered
``fabric_out_sop``    1      out  ``core_clk``      first beat of a frame
``fabric_out_eop``    1      out  ``core_clk``      last beat of a frame
``fabric_out_empty``  5      out  ``core_clk``      unused bytes at the end of the eop beat
``fabric_out_ready``  1      in   ``core_clk``      the fabric takes the offered beat
====================  =====  ===  ================  ================================================

N is 0 to 3 in ``fcN_*``.

Partition ports
---------------

``fc_port`` has one parameter, ``CDC_DEPTH`` (entries of each crossing FIFO,
even, 4 to 12, default 4). Every ``core_clk`` signal below is driven from a
register and captured into a register on the other side of the boundary.

=================  =====  ===  =============  ================================================
port               width  dir  clock          meaning
=================  =====  ===  =============  ================================================
``core_clk``       1      in                  core clock
``core_rst_n``     1      in   ``core_clk``   reset of the core side
``fc_rx_clk``      1      in                  receive clock
``fc_rx_rst_n``    1      in   ``fc_rx_clk``  receive reset
``fc_tx_clk``      1      in                  transmit clock
``fc_tx_rst_n``    1      in   ``fc_tx_clk``  transmit reset
``scan_clk``       1      in                  scan shift clock
``scan_mode``      1      in   static         1 selects ``scan_clk``
``scan_en``        1      in   ``scan_clk``   1 shifts the chains
``scan_in``        8      in   ``scan_clk``   chain inputs
``scan_out``       8      out  ``scan_clk``   chain outputs
``fc_rx_data``     128    in   ``fc_rx_clk``  as ``fcN_rx_data``
``fc_rx_ctrl``     4      in   ``fc_rx_clk``  as ``fcN_rx_ctrl``
``fc_rx_valid``    1      in   ``fc_rx_clk``  as ``fcN_rx_valid``
``fc_tx_data``     128    out  ``fc_tx_clk``  as ``fcN_tx_data``
``fc_tx_ctrl``     4      out  ``fc_tx_clk``  as ``fcN_tx_ctrl``
``enc_data``       256    out  ``core_clk``   encapsulated beat to the top
``enc_valid``      1      out  ``core_clk``   a beat transfers this cycle
``enc_ready``      1      in   ``core_clk``   the top is out of reset and the port is not
                                              flushing
``enc_sop``        1      out  ``core_clk``   first beat of a frame
``enc_eop``        1      out  ``core_clk``   last beat of a frame
``enc_empty``      5      out  ``core_clk``   unused bytes at the end of the eop beat
``enc_priority``   3      out  ``core_clk``   the frame's priority, constant through it
``enc_bad``        1      out  ``core_clk``   on the eop beat: the frame failed on receive
``enc_flush``      1      out  ``core_clk``   an FC domain of the port went down: discard the
                                              port's frames uncredited
``enc_flushed``    1      in   ``core_clk``   the flush is complete
``enc_slot_sync``  1      in   ``core_clk``   one-cycle pulse in top calendar cycle 4N for
                                              ``u_portN``
``dec_data``       256    in   ``core_clk``   beat for decapsulation from the top
``dec_valid``      1      in   ``core_clk``   a beat transfers this cycle
``dec_ready``      1      out  ``core_clk``   the partition takes a beat 3 cycles later
``dec_sop``        1      in   ``core_clk``   first beat of a frame
``dec_eop``        1      in   ``core_clk``   last beat of a frame
``dec_empty``      5      in   ``core_clk``   unused bytes at the end of the eop beat
``credit_return``  1      in   ``core_clk``   one-cycle pulse per encapsulated frame of this
                                              port whose last cell was freed
``port_id``        16     out  ``core_clk``   the PORT_ID register (domain in 15:8, area in
                                              7:0)
``cfg_valid``      1      in   ``core_clk``   a configuration request is offered
``cfg_write``      1      in   ``core_clk``   1 write, 0 read
``cfg_addr``       8      in   ``core_clk``   register address
``cfg_wdata``      32     in   ``core_clk``   write data
``cfg_ready``      1      out  ``core_clk``   the partition takes the request
``cfg_rdata``      32     out  ``core_clk``   read data with ``cfg_rvalid`` (0 for a write)
``cfg_rvalid``     1      out  ``core_clk``   one-cycle pulse answering a request
=================  =====  ===  =============  ================================================

In the top, ``u_portN`` has its FC ports on ``fcN_*``, its FC clocks and resets
on bit N of the top's, and ``core_clk``, ``core_rst_n`` and the scan controls
shared.

FC word
-------

A 128-bit word holds four 32-bit lanes. Lane 0 is ``data[127:96]`` and goes first
on the link, and byte 0 of a lane is its most significant byte, so byte 0 of the
word is ``data[127:120]``. ``ctrl[3]`` flags lane 0 and ``ctrl[0]`` lane 3. A
flagged lane holds an ordered set whose byte 0 is K28.5 (0xBC). An unflagged lane
holds frame content, or nothing of meaning between frames.

On receive, ``fc_rx_valid`` low means no word this cycle, which the PCS may do in
any cycle, inside a frame too. On transmit, a word leaves every cycle. From the
fourth ``fc_tx_clk`` cycle after the first cycle in which ``fc_tx_rst_n`` is
low, and until the link starts, every lane of ``fc_tx_data`` is Idle with
``fc_tx_ctrl`` = 4'b1111.

The transmitter places at least six ordered sets between an EOF and the next
SOF and may start a SOF in any lane. The receiver accepts frames with any
spacing, EOF and SOF adjacent included.

Beats
-----

A beat is 256 bits. Byte 0 is ``data[255:248]`` and word 0 is
``data[255:224]``. A frame has at least one beat, and sop and eop may be on the
same beat. ``empty`` counts the unused bytes at the end of the eop beat (0 to
31) and is 0 on other beats. The unused bytes are not defined.

Fabric protocol
~~~~~~~~~~~~~~~

On ``fabric_in_*`` and ``fabric_out_*`` a beat transfers in a cycle where valid
and ready are both high. The offering side holds data, sop, eop and empty steady
while valid is high and ready is low.

- ``fabric_in_valid`` may fall inside a frame, for any number of cycles.
- ``fabric_in_ready`` is low while the top is in reset, from the fourth cycle
  after the first cycle in which ``core_rst_n`` is low until a few cycles after
  the core side leaves reset, and high at all other times. Beats taken before
  it falls are discarded by the reset with the rest of their frame. The adapter
  never holds back ingress for lack of room, because pause and drops handle
  that.
- ``fabric_out_valid`` is low in reset. The adapter offers one beat a cycle
  within a frame while ``fabric_out_ready`` is high, but the fabric must accept
  valid falling inside a frame. After ``fabric_out_ready`` has been low inside a
  frame, or in the 6 cycles before its sop beat is first offered, the adapter
  may leave up to 3 cycles with ready high and valid low between two beats of
  that frame. Frames are whole Ethernet frames with their FCS.
- A frame whose eop beat would come later than the fourth cycle after the
  first cycle in which ``core_rst_n`` is low is never completed, and one whose
  eop beat comes earlier may be. The fabric must discard a frame that has no eop
  when the adapter leaves reset.

Partition streams
~~~~~~~~~~~~~~~~~

On ``enc_*`` and ``dec_*`` a beat transfers in every cycle where valid is high.
Both sides capture the other's signals in a register first.

- ``enc_*``: the top never holds back beats for room. ``enc_ready`` falls only
  in reset and while the port flushes, and beats that arrive meanwhile are
  discarded. The partition sends only while its registered copy of
  ``enc_ready`` is high, so ``enc_valid`` is high in cycle m only if
  ``enc_ready`` was high in cycle m − 2.
- Slots: the top writes a beat in the cycle after it is on the pins. Counting
  top calendar cycles t from ``enc_slot_sync`` of port N (cycle 4N), port N owns
  pair (t + O[(t / 4 − N) mod 4]) mod 4 with O = (none, 1, 3, 2), as in the
  specification's calendar. The sop beat may use any slot of the port, and beat
  w of the frame must use a slot of pair (s + w) mod 4, s being the sop beat's
  pair. A beat outside its slot drops the frame and fires an assertion. The
  frame is still credited, and it counts in ENC_BAD only when its eop beat is
  itself outside its slot, oversize or bad. The partition sends nothing until it
  has seen ``enc_slot_sync``.
- ``dec_*``: the top sends a beat in cycle m only if ``dec_ready`` was high in
  cycle m − 3, at most one beat for each such cycle. Up to 3 beats therefore
  arrive in the first 3 cycles with ``dec_ready`` low, and the partition, whose
  ``dec_ready`` is itself a register, keeps room for 4 beats beyond those it
  decided on. Beats of one frame come at most one every cycle and, in practice,
  about one every two cycles.
- ``enc_priority`` is constant from sop to eop. ``enc_bad`` is meaningful only on
  the eop beat.
- The top sends on ``dec_*`` only whole stored frames, as received on fabric
  ingress with their FCS. The partition checks the FCS itself.
- ``dec_ready`` also falls between frames while the partition has no transmit
  credit for another frame, and while its transmit link is down.
- ``enc_ready``, ``dec_ready`` and ``cfg_ready`` are low while the logic behind
  them is in reset.

Credit return
~~~~~~~~~~~~~

``credit_return`` pulses for one cycle for each encapsulated frame of the port
whose last cell is freed, whether the frame was sent on egress, freed as bad, or
dropped at the 27-cell limit. Pulses may come in consecutive cycles, and each
counts once. No pulse comes for a frame discarded by a flush. The pulse comes in
the cycle after the frame's last cell is freed, and one cycle later when another
frame of the port is freed in the same cycle. For a frame sent on fabric
egress it comes no later than the cycle its eop beat is first offered on
``fabric_out_*``. The partition sends one R_RDY for each pulse, within 4 core
cycles plus 5 FC cycles of the free when its link is between frames.

Flush handshake
~~~~~~~~~~~~~~~

``enc_flush`` and ``enc_flushed`` form a four-phase handshake.

1. The partition raises ``enc_flush`` when either FC domain of the port goes
   down, and also after a core reset while its FC link has not started.
2. While it sees ``enc_flush`` high, the top discards the port's stored frames,
   every beat arriving on ``enc_*`` and the rest of a frame in progress, lets a
   frame of the port on egress finish, and pulses no ``credit_return`` for the
   port.
3. The top raises ``enc_flushed`` once ``enc_flush`` is high and the port holds
   no cell, no beat in the top's boundary register and no frame on egress.
4. The partition lowers ``enc_flush`` once ``enc_flushed`` is high, the flush
   has lasted at least 31 core cycles, no receive frame is open at its side,
   both its FC domains are out of reset with their crossings up, and its
   transmit side has finished repaying.
5. The top lowers ``enc_flushed`` once ``enc_flush`` is low.
6. The link starts when the partition sees ``enc_flushed`` low.

``enc_flushed`` is never high while the top sees ``enc_flush`` low. The partition
ignores ``credit_return`` from step 1 to step 6.

Configuration bus
~~~~~~~~~~~~~~~~~

A request transfers when ``cfg_valid`` and ``cfg_ready`` are both high, and the
top holds it steady until then. The top has one request outstanding at a time.
Exactly one ``cfg_rvalid`` pulse answers each request, in order, with
``cfg_rdata`` the read data, or 0 for a write. The latency is not fixed. A read
of an unmapped address returns 0. A write to a read-only or unmapped address
has no effect. The top's ``config_unit`` decides the response status from its own
address map.

Configuration packet
--------------------

Requests arrive on fabric ingress as Ethernet frames with EtherType 0x88B5, and
each response leaves on fabric egress. Byte offsets are in the specification,
section "Configuration request and response".

- A request acts only at the last beat of a frame whose FCS and length are good.
  A bad one is counted as an FCS or length error and gets no response.
- Opcode 0x00 reads and 0x01 writes. Target 0 to 3 is port N, 4 is the top.
- The response carries the request's sequence number, opcode OR 0x80, target and
  address. Its data is the read data for a read, the request's data for a
  write, and 0 for an unknown opcode. Status is 0x00 when done, and 0x01 for an
  unknown target, an unknown opcode, an unmapped address, or a write to a
  read-only register. A read with status 0x01 returns data 0.
- Up to four requests wait, counted from acceptance until their response starts
  on egress, that is until its first beat enters the egress pipeline, at most two
  beats behind ``fabric_out_*``. With egress stalled, five or six requests can
  therefore be accepted. A request arriving while four wait is dropped, counted
  in CFG_DROPPED and gets no response.
- Requests are served one at a time in arrival order, and responses leave in the
  same order, at frame boundaries of egress, after any waiting PFC frame and
  ahead of data.
- A write is in effect everywhere before its response starts on egress.

Registers
---------

Addresses are byte addresses of 32-bit registers. Bits above a register's width
read as 0 and are ignored on write. Counters are 32 bits, wrap, are read-only
and are cleared only by ``core_rst_n``. Every register, including those of the
partitions, is cleared to its reset value by ``core_rst_n``, and no FC reset
changes any of them. Multi-byte values keep network byte order: byte 0 of a MAC
address is in the most significant bits.

Top registers (target 4)
~~~~~~~~~~~~~~~~~~~~~~~~

=======  ================  =====  ==========  ======  ===========================================
address  name              width  reset       access  meaning
=======  ================  =====  ==========  ======  ===========================================
0x00     ID                32     0xFC0E0002  RO      adapter identity (0xFC0E0001 before ECO 1)
0x04     MAC_HI            16     0           RW      adapter MAC bytes 0 and 1, source of sent
                                                      PFC frames and responses
0x08     MAC_LO            32     0           RW      adapter MAC bytes 2 to 5
0x0C     XOFF_CELLS        8      18          RW      a decapsulation queue sets its XOFF state at
                                                      this many cells or more
0x10     XON_CELLS         8      9           RW      the queue clears its XOFF state below this;
                                                      must be at least 1
0x14     PAUSE_QUANTA      16     0xFFFF      RW      pause time sent for a paused priority, and
                                                      the refresh interval in core cycles
0x18     SHARED_XOFF       8      88          RW      every lossless priority is paused while free
                                                      decapsulation cells are at or below this
0x1C     PFC_ENABLE        8      0xFF        RW      bit p: priority p is lossless (pause is
                                                      sent for it)
0x20     FAB_FRAMES        32     0           RO      frames received on fabric ingress
0x24     FAB_FCS_ERR       32     0           RO      ingress frames with a bad FCS and a good
                                                      length
0x28     FAB_LEN_ERR       32     0           RO      ingress frames with a bad length
0x2C     FAB_DROPPED       32     0           RO      good ingress frames not used: another
                                                      EtherType, 0x8808 without opcode 0x0101,
                                                      FCoE with no matching port or an unknown
                                                      SOF or EOF code
0x30     PFC_RX            32     0           RO      good PFC frames received
0x34     PFC_TX            32     0           RO      PFC frames sent
0x38     ENC_BAD           32     0           RO      encapsulated frames freed as bad
0x3C     ENC_EXCESS        32     0           RO      encapsulated frames dropped at the 27-cell
                                                      port limit
0x40     CFG_REQUESTS      32     0           RO      configuration requests accepted
0x44     DEC_DROPPED       32     0           RO      FCoE frames dropped by the decapsulation
                                                      buffer
0x48     CFG_DROPPED       32     0           RO      configuration requests dropped with four
                                                      waiting
0x4C     PAUSE_QUANTUM     11     0x200       RW      one received pause quantum in core cycles,
                                                      unsigned with 8 fraction bits (2.0 at reset)
=======  ================  =====  ==========  ======  ===========================================

Each ingress frame counts once in FAB_FRAMES and at most once in one of
FAB_LEN_ERR, FAB_FCS_ERR, FAB_DROPPED, DEC_DROPPED, PFC_RX, CFG_REQUESTS and
CFG_DROPPED. A length error takes precedence over an FCS error, and an error
found at a frame's last beat (FAB_LEN_ERR, FAB_FCS_ERR or FAB_DROPPED) over
DEC_DROPPED. Length rules: a multiple of 4 bytes, 64 to 2184 bytes with the FCS,
and for FCoE 7 to 535 content words. A frame discarded by a flush or a reset is
not counted.

Partition registers (targets 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ================  =====  ==========  ======  ===========================================
address  name              width  reset       access  meaning
=======  ================  =====  ==========  ======  ===========================================
0x00     FC_MAP            24     0x0EFC00    RW      high half of the FCoE source MAC
0x04     FCF_MAC_HI        16     0           RW      destination MAC bytes 0 and 1
0x08     FCF_MAC_LO        32     0           RW      destination MAC bytes 2 to 5
0x0C     VLAN              12     0           RW      VLAN id of encapsulated frames
0x10     PORT_ID           16     0           RW      domain (15:8) and area (7:0) routed to this
                                                      port from fabric ingress
0x14     TX_CREDIT         4      3           RW      the far end's BB_Credit, taken when the
                                                      link starts
0x18     STATUS            4      see text    RO      bit 0 core side up, bit 1 receive link up,
                                                      bit 2 transmit link up, bit 3 flushing
0x20     RX_FRAMES         32     0           RO      frames received and passed to the core side,
                                                      good or bad
0x24     RX_CRC_ERR        32     0           RO      of these, FC CRC errors
0x28     RX_LEN_ERR        32     0           RO      of these, length errors, frames cut by a
                                                      reset included
0x2C     RX_DROPPED        32     0           RO      frames dropped whole at the front end while
                                                      the receive crossing was up
0x30     TX_FRAMES         32     0           RO      frames passed to the transmit FIFO
0x34     TX_FCS_ERR        32     0           RO      of these, frames whose FCS failed (sent
                                                      with EOFni)
=======  ================  =====  ==========  ======  ===========================================

STATUS reflects the port's state: bit 0 is 1 whenever the register can be read,
bits 1 and 2 are 1 once the link has started and its domain is up, and bit 3 is
``enc_flush``. A frame counts in RX_CRC_ERR or RX_LEN_ERR, never both. A CRC
error is counted only for a frame of good length.

Register changes take effect as follows.

- FC_MAP, FCF_MAC, VLAN: ``encap`` takes them at a frame's header beat. A frame
  that starts after the write's response has the new values, and every frame has
  one consistent set.
- PORT_ID: used for ingress frames whose first beat comes after the write's
  response.
- TX_CREDIT: taken when the link starts after an FC reset, whether or not a core
  reset came with it. The value taken is the one the register holds in the
  cycle from which STATUS bits 1 and 2 read 1 after that reset. A write followed
  by a STATUS read whose bit 1 reads 0 is therefore taken at that link start,
  and a write that lands after that cycle is not. A core reset alone does
  not restart the link, and the port keeps its credit. A write while the link
  runs, or after a core reset alone, changes nothing until the next FC reset.
- Pause thresholds, PAUSE_QUANTA, PFC_ENABLE, MAC: in effect from the write's
  response. The refresh interval running when PAUSE_QUANTA is written ends when
  its count of core cycles reaches the new value, or at once if the count has
  already passed it.
- PAUSE_QUANTUM: in effect from one cycle between the request's last beat and
  the start of its response. Each running pause timer ends its quantum in
  progress at the old length. The supported range is 0x100 to 0x7FF, and a
  write keeps bits 10:0. A value below 0x100 reads back as written, and the
  timers count it as 0x100 (one quantum a cycle). A core reset returns it to
  0x200, so software writes the port's setting again after each core reset. The
  settings for the port rates are given in the specification, section "PFC".

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is fixed as
below, or the order is free and the testbench accepts either.

=========================================  ==================================================
case                                       outcome
=========================================  ==================================================
two configuration requests back to back    served and answered in arrival order; a read
                                           after a write to the same register returns the
                                           written value
a configuration write to a counter in the  the write has no effect and answers status 0x01;
cycle the counter increments               the counter counts the event
a counter read in the cycle the counter    order free: the value read lies between the count
increments                                 at the request's last beat and the count when its
                                           response starts
a register write while a frame that uses   order free between old and new values for frames
it is in progress                          in progress; no frame mixes them; frames after
                                           the response use the new value
XOFF of one queue and XON of another       the priority stays paused (OR of its queues); no
queue of the same priority, same cycle     PFC frame
XOFF of one priority and XON of another,   one PFC frame carries both changes
same cycle
one queue meets XOFF_CELLS and is below    XOFF is set (XON_CELLS above XOFF_CELLS)
XON_CELLS at once
a received PFC frame loads a timer in the  the load wins
cycle it would reach zero
a received PFC frame loads a timer while   order free: the first quantum has the old
a write of PAUSE_QUANTUM is in progress    length or the new one; every later quantum
                                           has the new one
PAUSE_QUANTUM written while timers run     order free for the quantum in progress of each
                                           timer (old or new length); every quantum that
                                           starts after the response has the new length
PFC frame, configuration response and      PFC frame first, then the response, then data,
data ready at one frame boundary           all at frame boundaries
``credit_return`` of a port and that       both apply; whether the 27-cell check sees the
port's next frame taking a cell, same      freed cells is free, which matters only to a
cycle                                      sender beyond its credit
``credit_return`` and a frame dropped in   both add one R_RDY to the ledger
the partition, same cycle
``credit_return`` while ``enc_flush`` is   ignored by the partition; the top sends none for
high                                       the port during the flush
fabric ingress and a port on one bank      cannot happen: the calendar gives each pair to
pair                                       one requester a cycle
two ports with the same PORT_ID            the lower-numbered port takes the frame
core reset during a configuration request  the request is lost and gets no response; a
                                           response cut on egress is never completed;
                                           registers return to reset values
FC reset during a frame on ``enc``         the top drops the frame, including beats already
                                           written
R_RDY due when a frame could start at      the R_RDY goes first and the SOF follows it
transmit
R_RDY received and a frame started at      transmit credit is unchanged (−1 and +1)
transmit, same cycle
a fifth configuration request              dropped and counted in CFG_DROPPED, no response
=========================================  ==================================================

First access after a reset
--------------------------

- ``core_rst_n`` must stay low for at least four cycles of ``core_clk``, which
  is as long as the top's reset takes to reach ``fabric_in_ready``. A beat offered
  after such a pulse therefore waits. A shorter pulse still resets every
  register, but beats taken just after it are lost with the reset.
- After ``core_rst_n`` rises, a beat offered on fabric ingress in the first cycle
  waits for ``fabric_in_ready``. The testbench must not rely on a fixed number of
  cycles. The first frame on egress is a PFC frame with every time 0.
- A frame whose SOF arrives in the first cycle after ``fc_rx_rst_n`` rises is
  dropped, because the link has not started, and earns no R_RDY. RX_DROPPED
  counts it if the receive crossing is already up.
- After ``fc_tx_rst_n`` rises the link sends Idles until it starts, then frames
  waiting for the port.
- After either FC reset, the far end may send only once STATUS bits 1 and 2 read
  1 and bit 3 reads 0. It then has three credits, and the adapter has TX_CREDIT.

Figures the testbench reports
-----------------------------

===============================  ======  ====================================================
figure                           target  definition
===============================  ======  ====================================================
``FIGURE credit_wait_cycles``    0       FC cycles in which a far-end sender held a frame but
                                         no credit, with four ports at line rate and
                                         full-size frames
``FIGURE frame_beats``           69      core cycles from the sop beat to the eop beat,
                                         both included, of a full-size frame on
                                         fabric egress with ``fabric_out_ready`` high
                                         from 6 cycles before its sop beat is first
                                         offered until its eop beat
``FIGURE tx_gap_excess_cycles``  0       words strictly between an EOF word and the next SOF
                                         word, beyond two, that carry no R_RDY, counted while
                                         the port had a whole frame stored for it and
                                         transmit credit. A frame counts as stored 20 ns
                                         after its last beat is taken on fabric ingress,
                                         and a received R_RDY counts as credit 25 ns after
                                         it is on ``fcN_rx_data``
===============================  ======  ====================================================
