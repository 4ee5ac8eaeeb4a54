Design review
=============

The plan was reviewed twice before design work, by reviewers who had only the
requirements and the plan and worked concrete cases through it. Rows R1 to R9
come from the first review, rows S1 to S5 from the second. Rows T1 to T3 come
from the review of the change to in-order slot transfers, made for the top's
cell budget. Each fault was fixed in the plan, or the reason for none is given,
and the fix is part of the specification. Rows F1 to F5 are faults found after
the plan, in the RTL or in the protocol model, with how each stands. Bench runs
are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 4-cycle calendar gives the ports 12 of the 16 slots they need, so some
       port never meets some bank pair, its frame stalls at beat 1 and
       ``rx_fifo`` overflows.
     - high
     - 16-cycle calendar leaving one port out per round in rotation, 4-beat
       staging and reorder buffers, longest wait 7 cycles.
     - ``workload``; calendar assertion that every port is offered every pair
       within 16 cycles
   * - R2
     - Two ports share a priority. One queue drains below XON and XON is sent
       while the other is still above XOFF, and the buffer fills. A queue held
       above XOFF past the pause time gets no refresh.
     - high
     - Pause state per priority as the OR of its four queues, XON only when all
       are clear, XOFF repeated every PAUSE_QUANTA cycles (half the pause time
       at the reset quantum, 1/q of it at a port whose quantum is q cycles
       since ECO 1).
     - ``pfc`` with two congested ports on one priority; no lossless drop and
       refresh checked; credit model (``make model``)
   * - R3
     - Two R_RDYs in one word move the Gray count by two, so the transmit side
       can read a mixed code and gain up to 16 credits.
     - high
     - R_RDYs collect in a pending count and the Gray count steps by one at most
       per cycle.
     - ``credit`` with two R_RDYs per word; assertion in the count crossing that
       successive Gray values differ in one bit
   * - R4
     - Occupancy in beats: 128 smallest frames fill all 128 cells at 384 beats,
       so an XOFF at 512 beats never fires.
     - high
     - Occupancy, thresholds and headroom in cells, headroom sized for the
       smallest frames in the pause response and a full-size frame at its end.
     - ``min_frames`` to one slow port; assertion that a cell is free whenever a
       lossless frame arrives
   * - R5
     - Frames must start on bank pair 0, costing up to 3 cycles each, so small
       frames need 156% of the bus and mid sizes miss line rate.
     - medium
     - Start pair stored with the frame, 4-beat egress reorder buffer,
       throughput stated by frame size.
     - ``workload`` and ``mixed_sizes`` printing the rate per size against the
       specification's table
   * - R6
     - A core reset discards paused frames with their credits, and counts reset
       from one side produce false R_RDYs, so senders stall or one port holds
       99 cells.
     - high
     - Handshake clears both ends of every count together, a core reset repays
       every discarded frame, an FC reset is a link reset, 27-cell port limit.
     - ``reset_core``, ``reset_fc_rx``, ``reset_fc_tx`` checking far-end credit;
       ``credit`` with a sender beyond its credit; credit model
   * - R7
     - An ``fc_rx`` reset moves the write pointer to 0 at once. If the flag is
       seen a cycle late, the core side reads stale entries and forwards a
       spliced frame with a valid FCS.
     - high
     - Pointers cleared only through the handshake, the reader ignores the
       pointer while the flag or acknowledge is up.
     - ``reset_fc_rx`` with frames in flight and a random extra cycle in the
       synchronizer's simulation model; scoreboard finds no spliced frame
   * - R8
     - PFC and configuration frames act without an FCS check, so a flipped bit
       rewrites a port's address or pauses the wrong priority.
     - high
     - ``fabric_rx`` checks FCS and length of every frame, PFC and configuration
       act only at the last beat of a good frame.
     - ``errors`` with corrupted and truncated PFC and configuration frames;
       ``config``
   * - R9
     - With one word an entry, depth 4 carries 4 words in the 5-cycle pointer
       round trip, so frames underrun or overflow.
     - high
     - Two words an entry; the minimum depth is derived (3, or 4 for any
       spacing).
     - ``make regress-depth`` running ``workload`` at ``CDC_DEPTH`` 4, 8 and 12
   * - S1
     - Port 0 holds 27 cells of paused frames when its receive side is reset.
       The far end's three fresh credits are dropped as excess, and the old
       frames later return R_RDYs for frames sent before the reset.
     - high
     - Link reset flush: the top discards the port's frames uncredited, the
       link stays down until the port holds no cell
       (``enc_flush``/``enc_flushed``).
     - ``reset_fc_rx`` and ``reset_fc_tx`` with the priority paused and the port
       at 27 cells; far end then sends three frames without loss; credit model
   * - S2
     - Frames arriving during a 2 us core reset never reach the buffer, earn no
       R_RDY, and the far end ends at zero credit.
     - high
     - Every received frame is counted in ``fc_rx_clk`` and carried to
       ``fc_tx_clk``; after a core reset R_RDYs are sent until sent equals
       received.
     - ``reset_core`` with a 2 us reset under traffic, checking R_RDYs sent
       equal frames received; credit model
   * - S3
     - With all transmit links out of credit, eight priorities each collect
       18 cells before their XOFF takes effect: 144 cells of 128.
     - high
     - Shared free-cell threshold pausing every lossless priority, sized for the
       whole pause response with the smallest frames (75 cells, default 80).
     - ``pfc`` with all links out of credit over eight priorities;
       ``min_frames``; no lossless drop
   * - S4
     - One cycle without ``fabric_in_valid`` inside a frame leaves the next
       beats without their bank-pair slot, and they are lost.
     - high
     - 4-beat staging buffer at fabric ingress; ``fabric_in_valid`` may fall
       inside a frame.
     - ``backpressure`` and ``mixed_sizes`` with random gaps in ingress frames;
       scoreboard
   * - S5
     - Egress outputs must reach the pins 458.88 ps after the clock edge at the
       port, but the balanced tree clocks the egress registers at 495 ps or
       later.
     - high
     - Egress output registers and ``fabric_in_ready`` scheduled 160 ps early
       (340 ps), the stage before them budgeted 728.88 ps.
     - flat timing; skew and offset scripts
   * - T1
     - The top's synthesised netlist must stay under 48,000 cells, but with
       4-beat port staging and reorder buffers and an egress reorder buffer the
       two frame buffers alone synthesised to about 70,000 cells.
     - high
     - Ports write and read their beats in order in their own slots, with no
       staging or reorder buffer and no SRAM request registers, clock gates in
       place of enable muxes. The two buffers come to about 36,000 cells.
     - ``workload`` at line rate with four ports; calendar assertion that every
       port is offered every pair within 16 cycles; slot assertion in the
       encapsulation buffer
   * - T2
     - Identical partitions cannot know their port number, so a calendar table
       that differs per port cannot be copied into the partition to place
       beats in the right slots.
     - high
     - Rotation-symmetric table (port p uses offset O[(r − p) mod 4], O = (left
       out, 1, 3, 2)) started per port by ``enc_slot_sync`` in cycle 4p. Every
       pair within 9 cycles, 0.5 beats a cycle in order against 0.193 needed.
     - calendar assertion; slot assertion in the encapsulation buffer;
       ``workload``
   * - T3
     - Egress spends 4 to 7 idle cycles between frames, so four ports at line
       rate with payloads below about 660 bytes ask for more than the egress
       carries (403% for an empty payload).
     - medium
     - None in this change. Frames are not lost: they wait in the buffer and
       the senders wait for credit, and one port alone is limited more by its
       three credits below 120 bytes. The throughput is stated by frame size.
     - ``mixed_sizes`` reporting the rate per size against the specification's
       table; ``workload`` for full-size frames
   * - F1
     - A frame whose SOF sits in lane 1 or 2 of the word that carries the
       previous frame's EOF loses its first CRC beat to the old frame, is
       flagged as a CRC error and dropped (still credited). Found by
       ``mixed_sizes``.
     - high
     - Fixed in the receive front end, which finishes the old frame from the
       CRC state and lane 0 of the shared word, so the new frame keeps its
       first beat.
     - ``mixed_sizes``; front-end testbench sweeping every EOF lane with a SOF
       zero to two lanes later, short and long frames
   * - F2
     - A link reset with a frame part way out on ``enc`` hangs in the flush,
       because the top holds ``enc_ready`` low and the partition cannot drain
       its pipeline. Found by the partition testbench.
     - high
     - Fixed in ``fc_port``. While flushing, the partition clears ``encap`` and
       ``fcs_gen`` and discards receive entries, and it ends the flush only after
       31 cycles with no receive frame open.
     - partition testbench, link resets with a frame on ``enc`` and more in
       ``rx_fifo``, on either FC side; ``reset_fc_rx``, ``reset_fc_tx``
   * - F3
     - After a transmit reset the ledger restarts in repayment, so the first
       frames after the restart earn two R_RDYs. Found by the partition
       testbench.
     - high
     - Fixed in ``fc_port``. The link starts after a flush only once the
       transmit side reports repayment done.
     - partition testbench, transmit reset rounds checked for one R_RDY per
       frame; ``reset_fc_tx``
   * - F4
     - At ``CDC_DEPTH`` 4 a full-size frame that follows a merged PFC frame on
       egress takes 71 or 72 cycles instead of 69, because the egress reader
       loses its place in the pair rotation while the control frame leaves.
       Found by ``make regress-depth``.
     - medium
     - Fixed in ``fabric_tx``. The reader decides the frame boundary when it
       reads a data frame's first beat, starts no frame while a control frame
       is being built or merged, and lets a started data frame go ahead of a
       control frame that became ready after it.
     - ``make regress-depth`` (``frame_beats`` at depths 4, 8 and 12)
   * - F5
     - Protocol model: a ``credit_return`` pulse of the new core epoch counted
       before the old epoch's repayment is settled leaves the repayment one
       short.
     - high
     - Not present in the RTL by design. The partition passes no
       ``credit_return`` and drops every received frame until repayment is done,
       and repayment lasts 32 FC cycles after the crossing is up against a count
       lag of about 6. There is no marker, so the order rests on that time.
     - partition testbench, core-reset rounds with a bad frame in the first
       cycle after the reset and later, and core resets inside, during and
       across a transmit reset
   * - F6
     - A receive reset of port 1 while a frame of that port is still on its
       way through the partition, or just after its EOF has left, leaves the
       link flush held: STATUS reads 0x00000009 long after the reset and frames
       sent afterwards never reach egress. A receive reset of an idle port
       recovers. Found by an extension of ``reset_fc_rx``.
     - high
     - Fixed in ``enc_buffer``. The frame was half written in the
       encapsulation buffer (7 or 8 cells) when the flush began. The partition
       clears ``encap`` and ``fcs_gen`` for the flush, so the frame's last beat
       never came, its cells were never freed and ``enc_flushed`` never rose.
       A frame still open when its port flushes is now freed whole, uncredited,
       in the first cycle with no beat in the boundary register. The same test
       showed the cut frame counted in RX_LEN_ERR but not in RX_FRAMES, since
       ``encap`` was cleared before the frame left it. ``fc_port`` now counts
       RX_FRAMES when a frame leaves ``rx_fifo`` or is cut, as it counts the
       errors.
     - ``reset_fc_rx``, with port 1 reset 60 words before the EOF of a
       full-size frame and one FC cycle after it
   * - F7
     - ``fabric_in_ready`` must fall in the cycle after ``core_rst_n`` falls,
       also for a one-cycle reset, so ``pin_in_ready`` of ``fabric_rx`` loads
       from the top's reset synchronizer's ``pending`` output, which is the raw
       reset ORed with the chain's stages. The raw reset is then sampled by a
       register that is no synchronizer, and the chain's first stage feeds more
       than the second. At reset entry ``pin_in_ready`` can go metastable for a
       cycle. At reset exit the second stage masks the first, so the output
       stays low. Found by sign-off's crossing check on the routed top.
     - medium
     - Fixed. ``core_rst_n`` now has a shortest pulse of four cycles. The top's
       logic takes its reset one register after the synchronizer, and
       ``pin_in_ready`` loads from the synchronizer's output, so ready is low in
       exactly the cycles in which the top is in reset, and within the shortest
       pulse. No register other than the synchronizer's first stage samples the
       raw reset.
     - sign-off ``crossings`` on the top; bench run ``reset_core`` with
       shortest pulses and an access in the first cycle after each

Rows W1 to W6 come from the review of staging the encapsulation write data per
bank pair, a change tried for the top's global-routing overflow and withdrawn
after three placements (run record r15). The rows stand as reviewed, and the
released write path is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - A beat presented in the last reset cycle was said to be written in
       count 1. Reset clears the per-port boundary register, so that beat is
       discarded, and the select assertion is vacuous in count 0.
     - low
     - Specification text corrected before the change was withdrawn.
     - unit testbench case ``first_counted_cycle``
   * - W2
     - All four ports at full rate: could a beat reach the wrong pair or be
       overwritten before its write? Worked cycle by cycle, it cannot: the
       staging register holds in count c the pins of the owner of c.
     - none
     - None needed.
     - bench ``workload``; unit testbench case ``full_rate_all_ports``
   * - W3
     - A flush raised in the cycle of a write, of the same port and of another.
       The flushing port's write is blocked by its write enable, and the other
       port's data is stored intact.
     - none
     - None needed.
     - unit testbench case ``flush_with_writes``
   * - W4
     - The partition-to-staging budget was given as 560 ps. With the
       hierarchy's skew and the uncertainty taken off it is 460 ps, over a
       net of about 300 um from port 3 to pair 0.
     - medium
     - Specification corrected; setup at global routing read -39.87 ps on
       partition 3 into ``pair_data`` on the first placement.
     - run r15 (RTL only)
   * - W5
     - Nothing placed the selects and staging registers where the plan put
       them, and the selects are unnamed cells.
     - high
     - Regions built from the staging registers and the cells on their data
       inputs, one a pair and then one for all.
     - runs r15 (region per pair, one region)
   * - W6
     - The crossbar's nets move into the band, which also carries the
       decapsulation readers' buses: about 1,800 nets against about 1,300
       tracks at the worst cut.
     - high
     - None found. All three placements overflowed more than the released
       layout, and the change was withdrawn.
     - run r15

Rows E1 to E8 come from the review of ECO 1 (received pause at the port's
rate). The reviewer had the requirements and the changed sections of the
specification and the interface, and worked the cases below through them. The
text was corrected before the patch was tested. Cases that held are listed
after the table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The supported range was given as ports of 512 down to 64 Gb/s. It is
       576 down to 72 Gb/s, and a 64 Gb/s port needs 9.0 cycles (0x900),
       which 11 bits store as 0x100, so its pauses last 1/9 of the time.
       A write above 0x7FF had no stated outcome.
     - medium
     - Range corrected; a write keeps bits 10:0, with 0x900 as the example.
     - ``control`` unit testbench (values outside the range), ``pause_rates``
   * - E2
     - Both new rows of "Requests that meet" named the cycle of the
       register write, which cannot be seen at the ports, and a quantum that
       ends in that cycle was left open.
     - medium
     - The write takes effect in one cycle between the request's last beat
       and its response; the quantum in progress and a load at the time of
       the write are order free, later quanta take the new length.
     - ``control`` (cycle-exact write cases), ``pause_rates`` (write in
       mid-pause)
   * - E3
     - The minimum PAUSE_QUANTA for an unbroken pause left 0.08 cycle of
       margin at 400 Gb/s, ignored ``fabric_out_ready`` low, and the 80-cycle
       wait was not derived.
     - medium
     - The wait is derived, the claim holds with ``fabric_out_ready`` high,
       minimums raised to 20, 50 and 200, and the outcome below them stated.
     - ``pfc`` (refresh within PAUSE_QUANTA + 80 cycles)
   * - E4
     - The refresh paragraph compared the interval with the adapter's own
       received pause lengths instead of the far end's (Q x PAUSE_QUANTA at
       the port's quantum).
     - low
     - Figures given against the far end's pause (377,481.6, 188,740.8 and
       94,370.4 cycles).
     - specification only
   * - E5
     - A core reset returns PAUSE_QUANTUM to 2.0, so at 100 and 200 Gb/s
       pauses are short until software writes it again (100 quanta at
       100 Gb/s asked for 576 cycles and ran 200).
     - medium
     - Stated, with the rule that software writes the setting after each
       core reset, and "never shorter" limited to a register holding the
       port's setting.
     - ``pause_rates`` (core reset in mid-pause, register read after it)
   * - E6
     - Read literally, a timer at zero kept counting, wrapped to 65,535 and
       paused the priority again.
     - low
     - A timer at zero holds, with its clock gated off.
     - ``control``, ``pfc``
   * - E7
     - The 99 added registers were not described for scan or clock gating,
       and the chain table of the integration notes would go stale.
     - low
     - Clock gates and scan stated; chains after the ECO in the integration
       notes.
     - scan shift of the ECO'd top (``make signoff``)
   * - E8
     - The design review (R2) and the protocol model's notes still said the
       refresh comes at half the pause time.
     - low
     - Both updated.
     - documents only

Cases that held: a load in the cycle where a quantum ends (the load wins and
the pause lasts exactly ceil(n x Q) cycles), the settings 0x5C3, 0x2E2 and
0x171 as each rate's quantum rounded up, the error over 65,535 quanta (+0.030%,
+0.098%, +0.098%), the bound of 0.2% plus one quantum with room for 100 ppm at
each end, the range ends (0x100 gives 65,535 cycles and 0x7FF 524,025 at
65,535 quanta), exactly 2n cycles at the reset value, and the unchanged 8-cycle
pause latency and 24-cycle egress bound.

The second review's cases stand as follows.

- S1 is built. The link reset flush runs as the specification gives it, with
  the exit conditions added after F2 and F3.
- S2 is built. Every received frame is counted in ``fc_rx_clk`` and repaid
  after a core reset. The partition keeps the order of the counts by time
  rather than by the model's marker (F5).
- S3 is built. SHARED_XOFF defaults to 88 cells against the 84 now needed,
  since the PFC frame takes 8 cycles to build and send and the fabric may start
  a full-size frame at the end of its response window.
- S4 is built. The ingress staging store holds at most 6 beats and has 6
  entries.
- S5 is in the specification but not yet built. The clock trees are not final,
  and the present trees clock the egress output registers with the rest.
