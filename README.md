# Plentywood-FCOE

Plentywood-FCOE is the four-port Fibre Channel to FCoE frame adapter of the
converged storage switch. Each of four hardened port partitions (`fc_port`)
serves one 64GFC port: it delineates frames, checks the FC CRC, encapsulates
them with Ethernet, VLAN and FCoE headers and an Ethernet FCS, and does the
reverse for transmit, with buffer-to-buffer credit both ways. The top level
(`fcoe_adapter`) holds the 64 KB shared frame buffer in 16 SRAMs, the queue
managers, 802.1Qbb priority flow control, the configuration unit and the
256-bit fabric streaming interface. It is built in ASAP7 at 1.125 GHz
(SS, 0.63 V, 100 C).

![Top level after routing](doc/images/fcoe_adapter_routed.png)

The picture shows the routed top (run r11): the SRAM row in mirrored pairs along
the north edge, the logic band below it with the grey bands that hold each
partition's boundary registers, the four partitions on the south edge and the
fabric gap between partitions 1 and 2.

## Status

The partition `fc_port` is **signed off**: a whole run of `signoff` gave SIGNOFF
PASS on its layout, built from commit ad3db80 (r10). The top `fcoe_adapter` is
routed to GDS but **not signed off**, and so the design is not. The open items
are listed below and in signoff/pending. Figures come from the runs named in
[runs/](runs/index.rst); the layouts of both levels were built from the flow of
commit ad3db80, on the RTL of commit dc08177.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 888.88 ps at SS | setup +35.6 ps, hold +9.0 ps (FF), sign-off | r10 |
| core clock, top | 888.88 ps at SS | setup -83.0 ps (TNS -3.49 ns), hold +4.0 ps (FF), sign-off setup -81.9 ps (110 endpoints, TNS -2.51 ns), output setup -16.1 ps to `scan_out[6]` (open) | r11 |
| shift mode | 5 ns scan clock | partition passes; top setup +2372 ps, hold +4.0 ps (flow) | r10, r11 |
| four ports at line rate, no credit wait | 0 cycles | 0 (`credit_wait_cycles`) | bench `workload` |
| full-size frame on egress | 69 beats | 69 at CDC_DEPTH 4, 8 and 12 | bench `workload`, `regress-depth` |
| transmit gap beyond the minimum | 0 cycles | 0 (`tx_gap_excess_cycles`) | bench `workload` |
| partition cells | 24,000 planned, 72,000 ceiling | 37,461 synthesized, 45,273 placed | r10 |
| top cells | 16,000 planned, 48,000 ceiling | 46,557 synthesized (partitions and SRAMs as cells), 122,292 placed with repair and hold buffers | r11 |
| utilization | 58% partition, 52% top | 58.0% and 52.8% at the outlines; 62.1% partition routed | r08, r10 |
| mutants | 85% caught (70% control) | partition 86.7% (90%), top 86.7% | r10 |
| line and branch coverage | 90% | partition 97.9% and 96.9%; top passes | r10, r11 |
| skew, insertion | 80/100 ps, 595/350 ps | core_clk across both levels 72.6 ps and 503.5 ps; FC clocks at most 13.7 ps and 252 ps | r11 (`make clock-check`) |
| scheduled offsets | within 15 ps of -80, +60, -160 ps | SRAM -96.6 ps (open), occupancy +19.6 ps (open), fabric egress -153.0 ps | r11 (`make clock-check`) |
| hold buffers | 8% partition, 10% top | partition 5.01%; top 13.83% (open) | r11 (`make hold-buffers-LEVEL`) |
| SLVT share | at most 25% of instances | partition 2.0%, top 14.3% | r11 (`make slvt-share-LEVEL`) |
| static IR drop | 1.5% per level | partition 0.18%; top VSS 1.51% (open) | r10, r11 |
| power (workload) | none given | partition 8.82 mW; whole adapter 148.8 mW (top with four partitions and 16 SRAMs) | r10, r11 |
| equivalence | netlist equal to RTL | both levels' final netlists proved | r10, r11 |
| flat timing | slack 0 or more | func slow setup -81.3 ps (open), func fast hold +4.0 ps, shift fast hold -15.7 ps (open) | r11 (`make flat-timing`) |
| scan shift | every chain shifts | 40 chains at the top and 8 in the partition, routed netlists | r11 (`make scan-shift-LEVEL`) |
| reset with unknown start | no control output unknown | 62 outputs known at three times | `make reset-x` |

Closed: the specification, interface and design review documents, the protocol
models, the RTL of both levels, the self-checking testbench (eleven runs), the
CDC_DEPTH regression, constraints for both modes, both levels through routing
and GDS, the partition's sign-off, and the own checks (scan shift, four-state
reset, flat timing, clocks and offsets, hold-buffer area, SLVT share), each seen
to fail on a bad input.

Open:
- The top's sign-off run (r11) fails on slack (setup -81.9 ps at the slow
  corner), crossings (design review F7), drc (684 markers of M4.S.2 along the
  SRAMs' pin edges, cause not yet found), ir (VSS 1.51% against 1.5%), clocks
  (port skew 47.6 ps against 44.4 ps: two occupancy count registers, clocked
  late by the schedule, stand at the head of their scan chains next to
  `scan_in`) and levels. The levels miss came from the partition's run, which
  had been given its build folder as an absolute path, so its report named no
  GDS; after a partition run through the project's `build` link (SIGNOFF PASS
  again), the levels check passed in a run of its own. Its
  bench, coverage, mutants, equivalence, gate-level runs, rtl, lvs, routing,
  electrical, power, grid, placement, macro, constraint and exception checks
  passed. Each miss stands in
  signoff/pending.
- Own checks that fail on the routed top: flat timing (func slow setup -81.3
  ps, shift fast hold -15.7 ps on partition 1's outputs), the SRAM and
  occupancy offsets (-96.6 and +19.6 ps against -80 and +60) and the top's
  hold-buffer area (13.83% against 10%).
- The instance counts are above the plan: 37,461 cells a partition against
  24,000 even at the smallest CDC_DEPTH, and about 46,000 synthesized at the top
  against 16,000, so the whole design is far above the 112,000 instances that
  the plan expects.
- Mutant survivors judged equivalent by reading (partition 7, 8, 16 and 21, top
  0, 7, 18 and 22) are not proved.
- RTL freeze is not declared: design review F7 calls for one more change.

## Tools

The sign-off command `signoff` is required: only its SIGNOFF PASS counts as
signed off. Synthesis, place and route, simulation and equivalence run on the
installed tools described in [tools/README.rst](tools/README.rst); OpenROAD
draws the pictures, Verilator runs the testbench, and rumur (Debian) runs the
protocol models.

## Running

    bash .ci/run                     # the test command: bench, mutants and coverage,
                                     # reset check, flow to global placement, equivalence,
                                     # early sign-off, floorplan check
    make bench                       # the eleven bench runs on the RTL
    make regress-depth               # the workload at CDC_DEPTH 4, 8 and 12
    make model                       # protocol models (outside CI, about 4 minutes)
    make place                       # both levels through placement
    make early                       # early sign-off of both levels
    make signoff                     # both levels to GDS, sign-off and the own checks

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and reference model |
| `tests/` | unit testbenches, the bench make include, test cases |
| `model/` | Murphi protocol models |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, power, placement, clock and ECO scripts per level |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions of both levels |
| `scripts/` | own checks |
| `doc/` | specification, interface, design review, protocol models |
| `runs/` | run table and records |
| `tools/` | tool make include, synthesis script, hooks, log excerpts |
