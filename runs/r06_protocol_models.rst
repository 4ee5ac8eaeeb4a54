Protocol models
===============

``make model`` runs the Murphi models of the credit, pause and buffer messages
and of the queue manager pipeline.

===========================  =========  ======
model                        states     time
===========================  =========  ======
credit, encapsulation side   4,679,425  171 s
credit, decapsulation side   270,348    7 s
queue manager                38,592     32 s
===========================  =========  ======

All properties hold, and each of the 24 broken variants of ``make -C model
faults`` is caught. The models found one counterexample: a ``credit_return``
issued after a core reset can reach the transmit side before the notice that
the core went down, so the repayment comes out one credit short. The partition
as built is not exposed to it, because it ignores ``credit_return`` and drops
every received frame until its repayment is done; the partition bench's
core-reset rounds (a frame freed in the first cycle after the reset) cover it.
Other findings fixed rules in the specification: the order of the credit
counts, the core coming back up only after both sides acknowledged, the flush
waiting for the port's ``enc`` stream and receive FIFO, XON_CELLS of at least 1,
and the queue manager's same-cycle rules. What the models leave out is listed
in the protocol model notes.
