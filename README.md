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

![Top level after placement](doc/images/fcoe_adapter_placed.png)

The picture shows the top after placement (run r08): the SRAM row in mirrored pairs
along the north edge, the logic band below it, the four partitions on the south
edge with the fabric gap between partitions 1 and 2.

## Status

The design is **not signed off**. RTL, testbench, protocol models,
constraints and the flow through placement are in place for both levels. The
partition `fc_port` has been taken through clock trees, routing, fill and GDS,
and a whole sign-off run on it (r07) passed timing, electrical, clocks, DRC,
LVS, power and IR. The top is not yet routed. The
figures below come from the runs named in [runs/](runs/index.rst), on the RTL
of commit 3d8181b and the outlines of commit 99ecd97, except rows of r07 and r09,
which ran on later commits up to 8ac7b3f.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 888.88 ps at SS | WNS 0 at placement, worst +64 ps partition, +20 ps top | r08 (ideal clocks) |
| FC clocks | 2352.94 ps at SS | met at placement | r08 |
| four ports at line rate, no credit wait | 0 cycles | 0 (`credit_wait_cycles`) | bench `workload` |
| full-size frame on egress | 69 beats | 69 at CDC_DEPTH 4, 8 and 12 | bench `workload`, `regress-depth` |
| transmit gap beyond the minimum | 0 cycles | 0 (`tx_gap_excess_cycles`) | bench `workload` |
| R_RDY return | 4 core + 5 FC cycles | 8.84 to 11.77 ns from `credit_return` (budget 13.54 ns in the partition) | partition unit bench |
| partition cells | 24,000 planned, 72,000 ceiling | 37,373 at CDC_DEPTH 4, the smallest depth | r08 |
| top cells | 16,000 planned, 48,000 ceiling | 46,088 synthesised, about 77,000 placed with repair buffers | r08 |
| utilization | 58% partition, 52% top | 58.0%, 52.8% | r08 |
| channels | at most 12 um, fabric gap aside | 6.16 um; SRAM pair channels at most 12 um | r08 |
| SLVT share | at most 25% of instances | 1.7% partition, 6.6% top, placed | r08 |
| mutants | 85% caught | top 86.7%, partition 83.3% (open) | r09; partition again on commit 8ac7b3f |
| partition sign-off | SIGNOFF PASS | setup +85.7 ps, hold +7.1 ps, 0 DRC, LVS pass; not signed off (mutants open, F6 open) | r07 |
| setup and hold uncertainty, IO budgets | see constraints/ | held by the early sign-off run | `make early` |
| skew, insertion, scheduled offsets | 80/100 ps, 595/350 ps, 15 ps | partition skew 19.4 ps, mean arrival 224 ps core, 203/180 ps FC; top not built | r07 |
| hold buffers | 8% partition, 10% top | partition 4.4%; top not built | r07 |
| static IR drop | 1.5% per level | partition 0.18%; top not built | r07 |
| equivalence | netlist equal to RTL | partition after global placement proved | `make ci-flow` |

Closed: the specification and interface documents, the design review table,
the protocol models, the RTL of both levels, the self-checking top-level
testbench (eleven runs), the CDC_DEPTH regression at 4, 8 and 12, constraints
for both modes, floorplans, power grids, scan chains and placement at both
levels, and the partition's equivalence after global placement.

Open:
- The instance counts are above the plan: 37,373 cells a partition against
  24,000 even at the smallest CDC_DEPTH, and 46,088 at the top against 16,000,
  so the whole design is far above the 112,000 instances that the plan expects.
- Mutants: the partition's score is 83.3% against 85% (listed in
  signoff/pending), and four survivors remain at the top, which passes. Some
  survivors are judged equivalent by reading, which no run has proved.
- Design review F6: a receive reset with a frame in flight leaves the link
  flush held, found by a draft test that is not yet in the testbench.
- At the top: clock trees with the skew schedule (SRAM clock pins and fabric
  egress registers early, occupancy registers late), routing, GDS and a whole
  sign-off run. The partition's views for the top are still those of its
  placement.
- The own scripts for the scan shift simulation, the four-state reset check at
  the top, flat timing, and skew and offsets. The hold-buffer area
  (scripts/hold_buffer_area.tcl) and SLVT share (scripts/slvt_share.tcl)
  checks exist and pass on the routed partition.

## Tools

The sign-off command `signoff` is required: only its SIGNOFF PASS counts as
signed off. Synthesis, place and route, simulation and equivalence run on the
installed tools described in [tools/README.rst](tools/README.rst); OpenROAD
draws the pictures, Verilator runs the testbench, and rumur (Debian) runs the
protocol models.

## Running

    bash .ci/run                     # the test command: bench, flow to global placement,
                                     # equivalence, early sign-off, floorplan check
    make bench                       # the eleven bench runs on the RTL
    make regress-depth               # the workload at CDC_DEPTH 4, 8 and 12
    make model                       # protocol models (outside CI, about 4 minutes)
    make place                       # both levels through placement
    make early                       # early sign-off of both levels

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
