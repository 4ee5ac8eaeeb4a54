One-cycle core reset and the first mutant runs
==============================================

New bench tests (commit e419904) pulse ``core_rst_n`` low for one cycle a few
cycles after a burst of one-beat fabric frames, and read a top counter right
after each pulse. On that commit ``reset_core`` missed all six reads::

  BENCH FAIL 8011.920 ns reset_core: no configuration response to request 0115 (target 4 address 28)
  ...
  BENCH FAIL 6 failures in reset_core

The top's reset passes a three-stage synchronizer, and ``fabric_in_ready``
fell only when the synchronized reset arrived. In the cycles between, ingress
took the request's beats, and the reset then cleared them. Commit 70b123d holds
``fabric_in_ready`` low from the cycle after the pin is sampled low until the
reset has left the synchronizer (a ``pending`` output of ``reset_sync``). All
eleven runs and the unit testbenches then passed. Synthesis gave 45,731 cells at
the top (46,088 before, registers unchanged) and 37,373 in the partition.

The mutant check ran on commit 70b123d with the bench of e419904, one level at a
time (``--only lock,design,bench,mutants``):

============  ========  =========  ===============================================
level         caught    bar        survivors (all)
============  ========  =========  ===============================================
fcoe_adapter  86.7%     85%        stage_empty reset value in ``fabric_tx``, a bank
                                   request of ``dec_buffer`` stuck at 1, reset of
                                   ``counter_add_q`` in ``config_unit``, inverted
                                   ``scan_clk`` in a clock mux
fc_port       76.7%     85%        EOF byte bit in ``rx_delineate``, ``starting`` in
                                   ``rx_fifo``, two clock gate enables stuck at 1
                                   (``port_regs``, ``encap``), result select in
                                   ``fcs_check``, an inverted clock at a transmit
                                   FIFO gate, ``in_frame`` in ``encap``
============  ========  =========  ===============================================

An earlier run of the top, on commit 3d8181b, caught 80%; the new tests brought
it over the bar. The partition's score stands open in signoff/pending. No bench
run toggles ``scan_clk``, so scan-mode mutants survive at both levels. The
checker could not try the survivors for equivalence, since the design holds a
cell it cannot model, so some of them may be equivalent.
