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

The picture shows the routed top (run r12): the SRAM row in mirrored pairs along
the north edge, the logic band below it, the four partitions on the south edge
and the fabric gap between partitions 1 and 2, with the fabric pin registers at
its foot.

## Status

**Signed off** by one clean `make signoff` of commit d8160d4 (r13): SIGNOFF PASS on
the partition `fc_port` (27 checks) and on the top `fcoe_adapter` (29 checks, setup
+8.65 ps at SS, hold +5.07 ps at FF, both modes at every corner), and every own check
passes (flat timing in both modes, clocks and offsets, hold buffers, SLVT share,
scan shift, reset X, floorplan checks). signoff/pending is empty. The table
below still gives r12 figures where r13 does not replace them; r13's are in
[runs/r13_closure_classes.rst](runs/r13_closure_classes.rst). Open: the top's
global routing ends with 1,842 overflows (cleared by the detailed router), and
release 1.0 (`signoff run --release`, tag) is not yet made. `make handoff`
builds the hand-off views; doc/integration.rst gives the integration notes
(figures of r12).

**RTL freeze** is declared at commit 88bc179: the last runs (r12) call for no
further RTL change. A later RTL change needs a reason from a report, a review or
a failing test, given in its commit.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 888.88 ps at SS | setup +35.6 ps, hold +9.0 ps (FF), sign-off | r10, r12 |
| core clock, top | 888.88 ps at SS | sign-off setup +12.6 ps (SS), hold +0.1 ps (FF), in both modes at every corner | r12 |
| shift mode | 5 ns scan clock | partition passes; top setup +2.43 ns, hold +0.1 ps (sign-off) | r12 |
| four ports at line rate, no credit wait | 0 cycles | 0 (`credit_wait_cycles`) | bench `workload` |
| full-size frame on egress | 69 beats | 69 at CDC_DEPTH 4, 8 and 12 | bench `workload`, `regress-depth` |
| transmit gap beyond the minimum | 0 cycles | 0 (`tx_gap_excess_cycles`) | bench `workload` |
| partition cells | 24,000 planned, 72,000 ceiling | 37,461 synthesized, 45,273 placed | r10 |
| top cells | 16,000 planned, 48,000 ceiling | 46,888 synthesized (partitions and SRAMs as cells), 82,891 placed with repair and hold buffers | r12 |
| utilization | 58% partition, 52% top | 58.0% and 52.8% at the outlines; 62.1% partition routed | r08, r10 |
| mutants | 85% caught (70% control) | partition 86.7% (90%), top 96.7% (80%) | r10, r12 |
| line and branch coverage | 90% | partition 97.9% and 96.9%; top 98.2% and 97.4% | r10, r12 |
| skew, insertion | 80/100 ps, 595/350 ps | core_clk across both levels 61.8 ps and 464.4 ps; FC clocks at most 13.7 ps and 248.9 ps | r12 (`make clock-check`) |
| scheduled offsets | within 15 ps of -80, +60, -160 ps | SRAM -87.3 ps, occupancy +38.6 ps (open), fabric egress -149.8 ps | r12 (`make clock-check`) |
| hold buffers | 8% partition, 10% top | partition 5.01%, top 2.59% | r12 (`make hold-buffers-LEVEL`) |
| SLVT share | at most 25% of instances | partition 2.0%, top 9.2% | r12 (`make slvt-share-LEVEL`) |
| static IR drop | 1.5% per level | partition 0.18%, top 0.85% | r10, r12 |
| power (workload) | none given | partition 8.83 mW; whole adapter 174.9 mW (top with four partitions and 16 SRAMs, an estimate since the SRAM model has a typical view only) | r10, r12 |
| equivalence | netlist equal to RTL | both levels' final netlists proved | r10, r12 |
| flat timing | slack 0 or more | func slow setup +12.6 ps, func fast hold +5.2 ps; shift fast hold -29.9 ps and slow -12.8 ps across partition 1's outputs (open) | r12 (`make flat-timing`) |
| scan shift | every chain shifts | 40 chains at the top and 8 in the partition, routed netlists | r12 (`make scan-shift-LEVEL`) |
| reset with unknown start | no control output unknown | 62 outputs known at three times | r12 (`make reset-x`) |

Closed: the specification, interface and design review documents (F7 fixed),
the protocol models, the RTL of both levels (frozen), the self-checking
testbench (eleven runs), the CDC_DEPTH regression, constraints for both modes,
both levels through routing and GDS, the partition's sign-off, and the own
checks (scan shift, four-state reset, flat timing, clocks and offsets,
hold-buffer area, SLVT share), each seen to fail on a bad input.

Open:
- Flat timing across the hierarchy (`make flat-timing`) fails in shift mode:
  hold -29.9 ps at the fast corner and -12.8 ps at the slow one (TNS -826 ps)
  from partition 1's configuration read data into `u_config.rdata_q`, and
  -19.9 ps from partition 0. In shift mode each partition takes `scan_clk` at
  its own pin, which the scan tree reaches ahead of the top's registers, and
  neither the flow nor sign-off sees these paths through the partitions'
  functional views. A delay at the partitions' scan clock and scan inputs was
  tried and taken back (r12). The functional mode passes flat.
- The occupancy counts stand +38.6 ps after the ordinary registers against the
  +60 ps that the skew schedule declares (`make clock-check`); the SRAM and
  fabric egress offsets are within 15 ps.
- `make signoff` has not been run from a clean checkout in one go; the layouts
  were built stage by stage, and the last top stages were run outside make
  (r12).
- The instance counts are above the plan: 37,461 cells a partition against
  24,000 even at the smallest CDC_DEPTH, and about 47,000 synthesized at the top
  against 16,000, so the whole design (196,626 cells at all levels) is far above
  the 112,000 instances that the plan expects.
- Mutant survivors judged equivalent by reading are not proved.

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
