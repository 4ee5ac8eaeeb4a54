Partition signed off
====================

The partition ran whole through sign-off on the layout of commit 380d323 and gave
SIGNOFF PASS, 26 checks passed and the rest not applicable. Its RTL holds the
fixes of design review F6 (commits c7f8235 and 51c5b81), and its testbench the
tests of commits 236a18c and bcf7f2d.

F6
--

A receive reset that cut a frame of port 1, or came just after its EOF, left the
frame half written in the encapsulation buffer (7 or 8 cells). The partition clears
``encap`` and ``fcs_gen`` for the flush, so the frame's last beat never reached the
buffer, the frame was never closed and ``enc_flushed`` never rose:

::

  STATUS = 0x00000009 long after the reset, 0 of 3 later frames at egress

The buffer now closes a frame left open when its port flushes, in the first cycle
without a beat, and frees its cells whole without ``credit_return``. The extended
``reset_fc_rx`` run then showed a second fault: the cut frame counted in
``RX_LEN_ERR`` but not in ``RX_FRAMES``, which the interface counts it among. The
partition now counts ``RX_FRAMES`` where the error counts are taken. Both reset
points of the run pass, and 30 reset points from 530 words before the EOF to 60 FC
cycles after it passed in a private sweep that is not part of the bench.

Mutants
-------

The ``min_frames`` run now ends with four bursts of 25 smallest frames from every
far end, back to back and beyond credit. It is the only traffic in the bench that
makes ``encap`` queue a second entry while its first stage is stalled, and it kills
survivor 28 (the stage-1 clock gate's enable). Survivor 21 (``in_frame`` of
``encap``) drives only ``cut_push`` and an output that nothing reads, and the drain
resets ``encap`` before a closing entry can leave, so no run can tell it apart.
Survivors 7, 8 and 16 are judged equivalent by reading, as before. None of these
five is proved.

=================================  ==========  ==========
figure                             before      after
=================================  ==========  ==========
partition mutants caught           83.3%       86.7%
partition control mutants caught   85%         90%
=================================  ==========  ==========

Sign-off figures
----------------

Excerpt of the run's summary::

  PASS  equiv        5 of 5 items passed
  PASS  bench        17 of 17 items passed
  PASS  coverage     3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  slack        30 of 30 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  clocks       16 of 16 items passed
  SIGNOFF PASS fc_port: 26 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults, record

==========================  =========================
figure                      value
==========================  =========================
setup slack, slow           +35.6 ps
hold slack, fast            +9.0 ps
shift setup, slow           +2613 ps
clock skew                  15.6 ps
port skew                   7.4 ps
clock slew at registers     32.6 ps
power (workload)            8.82 mW
IR drop                     0.18%
synthesized cells           37,461
placed cells                45,273
utilization                 62.1%
line and branch coverage    97.9%, 96.9%
router and DRC violations   0, 0
==========================  =========================

Setup slack fell from +85.7 ps (r07) to +35.6 ps. The worst path is the FCS
checker's CRC state update (``u_fcs_check.u_crc.state[0]`` to ``state[10]``) in the
core domain. The figures were written to ``runs/signoff.csv`` by the run's record
option.
