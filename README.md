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

The picture shows the routed top of the release (runs r13 and r14 built the same
layout): the SRAM row in mirrored pairs along the north edge, the logic band below
it, the four partitions on the south edge and the fabric gap between partitions 1
and 2, with the fabric pin registers at its foot.

## Status

**Signed off, release 1.0** (tag `v1.0`, commit 08eb3ea). From a clean checkout
of that commit with an empty build folder, `make signoff` built both levels to
GDS on the pinned thread counts and gave SIGNOFF PASS on the partition `fc_port`
and on the top `fcoe_adapter`, and every own check passed. `make handoff` then
wrote the hand-off views of both levels, and `signoff run --release` gave
SIGNOFF PASS on both levels. The run is recorded in
[runs/r14_release.rst](runs/r14_release.rst); the figures below come from it
unless a row names another run. signoff/pending is empty.

**RTL freeze** is declared at commit 88bc179. A later RTL change needs a reason
from a report, a review or a failing test, given in its commit.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 888.88 ps at SS | sign-off setup +35.6 ps (SS), hold +9.0 ps (FF) | r14 |
| core clock, top | 888.88 ps at SS | sign-off setup +8.65 ps (SS), hold +5.07 ps (FF), in both modes at every corner | r14 |
| shift mode | 5 ns scan clock | partition passes; top setup +2.28 ns, hold +5.15 ps (sign-off) | r14 |
| four ports at line rate, no credit wait | 0 cycles | 0 (`credit_wait_cycles`) | bench `workload` |
| full-size frame on egress | 69 beats | 69 at CDC_DEPTH 4, 8 and 12 | bench `workload`, `regress-depth` |
| transmit gap beyond the minimum | 0 cycles | 0 (`tx_gap_excess_cycles`) | bench `workload` |
| partition cells | 24,000 planned, 72,000 ceiling | 37,461 synthesized, 45,273 placed | r14 |
| top cells | 16,000 planned, 48,000 ceiling | 46,888 synthesized (partitions and SRAMs as cells), 84,784 placed with repair and hold buffers | r14 |
| die area | at most 12,401 um² partition, 116,700 um² top | 12,400.3 and 116,693.4 um² | r14 |
| utilization | 58% partition, 52% top | 58.0% and 52.8% at the outlines; 62.1% partition routed | r08, r14 |
| mutants | 85% caught (70% control) | partition 86.7% (85%), top 96.7% (80%) | r14 |
| line and branch coverage | 90% | partition 97.6% and 96.5%; top 98.2% and 97.4% | r14 |
| skew, insertion | 80/100 ps, 595/350 ps | core_clk across both levels 61.2 ps and 512.0 ps; sign-off port skew 22.8 ps | r14 (`make clock-check`) |
| scheduled offsets | within 15 ps of -80, +60, -160 ps | SRAM -80.5 ps, occupancy +58.5 ps, fabric egress -147.6 ps | r14 (`make clock-check`) |
| hold buffers | 8% partition, 10% top | partition 5.01%, top 2.90% | r14 (`make hold-buffers-LEVEL`) |
| SLVT share | at most 25% of instances | partition 2.0%, top 10.7% | r14 (`make slvt-share-LEVEL`) |
| static IR drop | 1.5% per level | partition 0.18%, top 1.27% | r14 |
| power (workload) | none given | partition 8.83 mW; whole adapter 179.2 mW (top with four partitions and 16 SRAMs, an estimate since the SRAM model has a typical view only) | r14 |
| equivalence | netlist equal to RTL | both levels' final netlists proved | r14 |
| flat timing | slack 0 or more | func slow setup +8.65 ps, fast hold +5.15 ps; shift slow hold +26.71 ps, fast +5.16 ps | r14 (`make flat-timing`) |
| scan shift | every chain shifts | 40 chains at the top and 8 in the partition, routed netlists | r14 (`make scan-shift-LEVEL`) |
| reset with unknown start | no control output unknown | 62 outputs known at three times | r14 (`make reset-x`) |
| global routing of the top | no overflow | 1,842 overflows, cleared by the detailed router (open) | r13, r14 |

Closed: the specification, interface and design review documents, the protocol
models, the RTL of both levels (frozen), the self-checking testbench (eleven
runs), the CDC_DEPTH regression, constraints for both modes, both levels through
routing and GDS, sign-off of both levels, the own checks (scan shift,
four-state reset, flat timing, clocks and offsets, hold-buffer area, SLVT share,
floorplan checks), each seen to fail on a bad input, the hand-off views
(`make handoff`) and the integration notes
([doc/integration.rst](doc/integration.rst)).

Open:
- The top's global routing ends with 1,842 overflows, which the detailed router
  clears. Nine tenths lie in the SRAM row, in and at the pin edges of the
  encapsulation buffer's bank-1 and bank-2 channels, where the staged write data
  of the four ports (1,024 bits) crosses the SRAM tops to every bank's
  multiplexer. Three attempts are recorded (r13, r14): the M6-M7 layer
  adjustment (taken), the fabric pins moved into the gap and wider SRAM channels
  (both moved the overflow into the band above partition 1 and were not taken).
- The instance counts are above the plan: 37,461 cells a partition against
  24,000 even at the smallest CDC_DEPTH, and 46,888 synthesized at the top
  against 16,000, so the whole design (196,626 cells at all levels) is far above
  the 112,000 instances that the plan expects.
- Mutant survivors judged equivalent by reading are not proved.

## Release 1.0

Release 1.0 is commit 08eb3ea, tagged `v1.0`. What is signed off: both levels,
`fc_port` and `fcoe_adapter`, in the functional and shift modes at the SS, TT
and FF corners, by `signoff run --release` (SIGNOFF PASS) and by the own checks
listed above. `make handoff` writes, for each level, into `build/handoff/`:

| view | files |
|---|---|
| layout | `LEVEL.gds` (the top's with the partitions' layouts merged; the SRAMs are empty cells of the kit's names, which the chip's GDS merge fills) |
| abstract | `LEVEL.lef` (pins, blockages by layer, supply pins) |
| timing | `LEVEL_SS.lib`, `LEVEL_TT.lib`, `LEVEL_FF.lib`, one corner a session, with the clock pins' insertion delays |
| netlist | `LEVEL.v` (without physical-only cells), `LEVEL_physical.v` |
| parasitics | `LEVEL_SS.spef`, `LEVEL_TT.spef`, `LEVEL_FF.spef` from sign-off's extraction |
| constraints | `LEVEL.func.sdc`, `LEVEL.shift.sdc`, as signed off (they source the sign-off command's port-budget helper) |

What stays open is the list above: the global-route overflow at the top, the
instance counts against the plan, and the unproved mutant survivors.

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
    make handoff                     # hand-off views of both levels (after make signoff)
    make overflow-map                # the top's global-route overflow by region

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
