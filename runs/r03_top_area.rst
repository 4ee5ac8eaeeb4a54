Top cell count
==============

The top's own netlist (partitions as black boxes) was 58,897 cells after the
buffer rework, against the size ceiling of 48,000. Three passes followed, each
measured by a fresh synthesis of the whole top at the slow corner.

===========================================================  ======  =========
pass                                                          cells   WNS (est)
===========================================================  ======  =========
after the buffer rework                                       58,897  -1 ps
clock gates in place of enable muxes, ingress store 8 to 6     56,944  -4 ps
queue manager: fixed linkers, region offsets, complement rows  49,408  -4 ps
control-frame CRC at 4 words, complement data registers        46,367  -3 ps
===========================================================  ======  =========

Findings
--------

- Synthesis infers no clock gates on registers that are kept as written, so
  every gate is an explicit ``clock_gate`` wrapper. Only 2,248 registers still
  had an enable mux, so gating alone gave about 2,000 cells.
- The queue managers were the bulk (11,076 cells for the encapsulation one).
  Fixing each queue's linker by its port, keeping only the offset within a
  writer's region of cells, freeing a dropped frame whole from a map of its
  open cells, and one occupancy compare per queue took it to 7,714.
- SRAM rows and wide data registers hold the complement of the data, so that
  the QN output needs no inverter.
- The control-frame CRC in ``fabric_tx`` now takes four words a cycle; a PFC
  frame takes two more cycles to build, which the shared-threshold headroom
  still covers (4 cells of margin left).

The remaining WNS at the estimate is a path through a black-box partition to an
``fc*_tx_data`` pin, which the partition's timing view settles at placement.
