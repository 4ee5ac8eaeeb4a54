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

The picture shows the routed top of release 1.1 (run r16): the SRAM
row in mirrored pairs along the north edge, the logic band below it, the four
partitions on the south edge and the fabric gap between partitions 1 and 2, with
the fabric pin registers at its foot.

## Status

**Signed off, release 1.1** (commit 0838298). Both levels were built from a clean
checkout of commit fb6ebde with an empty build folder by `make signoff`, which
gave SIGNOFF PASS on the partition `fc_port`. The top's run passed every check
but the record of its figures, which had moved with the layout (setup +35.89 ps
against the recorded +8.65 ps), so make stopped before its own checks. The top's
run was repeated with `--record` on the same build (SIGNOFF PASS), and the
renewed runs/signoff.csv is the only file that commit 0838298 adds to the
build's inputs. The own checks (`make -k` of the list that `make signoff` runs
last) all passed on the same build. `make handoff` then
wrote the hand-off views of both levels, and `signoff run --release` gave
SIGNOFF PASS on both levels at commit 0838298. The run is recorded in
[runs/r16_release.rst](runs/r16_release.rst). The figures below come from it
unless a row names another run. signoff/pending was empty for release 1.1. CI (`.ci/run`) passed
7 of 7 on commit fb6ebde from an empty build folder (847 s); the commits after
it change documents and runs/signoff.csv only.

**Release 1.2: ECO 1 (received pause at the port's rate)**. The pause timers
count a received quantum at the programmed length of PAUSE_QUANTUM (0x4C, reset
2.0 core cycles), and `ID` reads 0xFC0E0002. The change is a functional ECO on
release 1.1's routed top: the RTL and test changes are patches in eco/ that make
applies to a copy under the build folder, and the ECO's stages (flow/eco1*.tcl,
scripts/eco_patch.py) copy the changed registers' cones into release 1.1's
database, place the 980 new cells in the two SRAM channels above the timers
with every standing cell held, and route, repair and fill incrementally. Its
sign-off configuration is signoff/fcoe_adapter_eco1.toml, with a `[frozen]`
table whose start is release 1.1's top. The ECO'd top was built with the ECO
stages of commit 0fb024b on the build folder of release 1.1's commit and signed
off with `--record`: SIGNOFF FAIL on the clock check alone (29 of 30 checks pass, the `[frozen]` check, slack, DRC and LVS among them): clock slew at the timers' new registers is 102.94 ps against 60. The own checks on the ECO'd top
pass except the clock check (core_clk skew 113.5 ps against 100: the timers'
new registers in the SRAM channel are clocked late) and two floorplan items
written for the placement stage; sign-off's own equivalence and RTL checks
pass, while the own equivalence proof of the ECO'd netlist against the patched
RTL ended undecided. The partition's release run passed again on this tree
(SIGNOFF PASS, 28 checks). Not done for want of time: one clean `make signoff`
of the release 1.2 commit, `make handoff` of the ECO'd top, and the release
runs of the top and of the ECO configuration. These stand in signoff/pending,
so release 1.2 is not complete: release 1.1 (commit 0838298) remains the
released design, and release 1.2's figures below come from run r18. CI
(`.ci/run`, which now also applies the patches and runs the ECO configuration's
lock, design and bench and the control units' bench) passed 10 of 10 on commit
31e7790 from an empty build folder (about 1,060 s). The run is recorded in
[runs/r18_eco1.rst](runs/r18_eco1.rst).

| figure (top) | release 1.0 | release 1.1 | release 1.2 (ECO 1) |
|---|---|---|---|
| patch (cells added / removed before repair) | n/a | n/a | 980 / 194 (142 scan flops, 9 clock gates) |
| synthesized cells (ceiling 48,000) | 46,888 | 46,888 | 47,995 |
| setup (SS), flow's final stage / flat timing | +3.65 / n/a ps | +35.61 / +35.58 ps | +10.21 / +10.32 ps |
| hold (FF), flow's final stage / flat timing | +5.09 / n/a ps | +5.10 / +5.12 ps | +5.52 / +5.47 ps |
| sign-off setup (SS) / hold (FF) | +8.65 / +5.07 ps | +35.89 / +5.12 ps | +10.33 / +5.47 ps |
| global-route overflow (own stage, limit 579 for the ECO) | 1,842 | 579 | 478 (incremental) |
| core_clk skew (own clock check, limit 100 ps) | n/a | 53.0 ps | 113.5 ps (open) |

**RTL freeze** is declared at commit 88bc179. A later RTL change needs a reason
from a report, a review or a failing test, given in its commit. Release 1.1 has
the RTL of release 1.0. ECO 1 changes no file under rtl/: its RTL change is the
patch in eco/, for the reason that the specification's ECO description gives.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 888.88 ps at SS | sign-off setup +35.6 ps (SS), hold +9.0 ps (FF) | r16 |
| core clock, top | 888.88 ps at SS | sign-off setup +35.89 ps (SS), hold +5.12 ps (FF), in both modes at every corner | r16 |
| shift mode | 5 ns scan clock | partition passes; top setup +2.28 ns, hold +5.12 ps (sign-off) | r16 |
| four ports at line rate, no credit wait | 0 cycles | 0 (`credit_wait_cycles`) | bench `workload` |
| full-size frame on egress | 69 beats | 69 at CDC_DEPTH 4, 8 and 12 | bench `workload`, `regress-depth` |
| transmit gap beyond the minimum | 0 cycles | 0 (`tx_gap_excess_cycles`) | bench `workload` |
| partition cells | 24,000 planned, 72,000 ceiling | 37,461 synthesized, 45,273 placed | r16 |
| top cells | 16,000 planned, 48,000 ceiling | 46,888 synthesized (partitions and SRAMs as cells), 83,592 placed with repair and hold buffers | r16 |
| die area | at most 12,401 um² partition, 116,700 um² top | 12,400.3 and 116,693.4 um² | r16 |
| utilization | 58% partition, 52% top | 58.1% and 52.6% at placement | r16 |
| mutants | 85% caught (70% control) | partition 86.7% (85%), top 96.7% (80%) | r16 |
| line and branch coverage | 90% | partition 97.6% and 96.5%; top 98.2% and 97.4% | r16 |
| skew, insertion | 80/100 ps, 595/350 ps | core_clk across both levels 53.0 ps and 502.3 ps; FC clocks at most 14.1 ps and 248.6 ps; sign-off port skew 19.1 ps | r16 (`make clock-check`) |
| scheduled offsets | within 15 ps of -80, +60, -160 ps | SRAM -89.8 ps, occupancy +58.5 ps, fabric egress -158.3 ps | r16 (`make clock-check`) |
| hold buffers | 8% partition, 10% top | partition 5.01%, top 2.84% | r16 (`make hold-buffers-LEVEL`) |
| SLVT share | at most 25% of instances | partition 2.0%, top 8.0% | r16 (`make slvt-share-LEVEL`) |
| static IR drop | 1.5% per level | partition 0.18%, top 0.83% | r16 |
| power (workload) | none given | partition 8.83 mW; whole adapter 177.97 mW (top with four partitions and 16 SRAMs, an estimate since the SRAM model has a typical view only) | r16 |
| equivalence | netlist equal to RTL | both levels' final netlists proved | r16 |
| flat timing | slack 0 or more | func slow setup +35.58 ps, fast hold +5.12 ps; shift slow hold +32.80 ps, fast +7.02 ps | r16 (`make flat-timing`) |
| scan shift | every chain shifts | 40 chains at the top and 8 in the partition, routed netlists | r16 (`make scan-shift-LEVEL`) |
| reset with unknown start | no control output unknown | 62 outputs known at three times | r16 (`make reset-x`) |
| global routing of the top | no overflow | 579 overflows (1,842 in release 1.0), cleared by the detailed router (open) | r15, r16 |

Closed: the specification, interface and design review documents, the protocol
models, the RTL of both levels (frozen), the self-checking testbench (eleven
runs) and the unit testbenches, the CDC_DEPTH regression, constraints for both
modes, both levels through routing and GDS, sign-off of both levels, the own
checks (scan shift, four-state reset, flat timing, clocks and offsets,
hold-buffer area, SLVT share, floorplan checks), each seen to fail on a bad
input, the hand-off views (`make handoff`, with constraints that stand alone)
and the integration notes ([doc/integration.rst](doc/integration.rst)).
For ECO 1: its specification and review, the RTL and test patches with their
passing runs, the ECO flow on release 1.1's routed top (routing with 0
violations, global-route overflow 478, setup and hold above release 1.0's), and
every sign-off check of the ECO configuration but the clock check, the
`[frozen]` check among them (run r18).

Open:
- Release 1.2 (ECO 1): the ECO'd top's sign-off fails on clock slew at the
  timers' new registers (102.94 ps against 60) and the own clock check on its
  skew (113.5 ps against 100); the own equivalence proof ended undecided; the
  clean `make signoff`, hand-off and release runs of release 1.2 were not run.
  Each stands in signoff/pending with its figure and cause (run r18).
- The top's global routing ends with 579 overflows, which the detailed router
  clears. They lie in the logic band where the two buffers' data cross the
  middle of the top: the decapsulation readers' data to ports 0 and 1 and the
  data of ports 2 and 3 to the encapsulation staging registers. Staging the
  write data per bank pair (three placements, r15) and holding the east ports'
  staging registers over their partitions (r16) overflowed far more. Removing
  the rest would take a floorplan whose SRAM halves do not face the other half's
  ports, which no run has tried.
- The instance counts are above the plan: 37,461 cells a partition against
  24,000 even at the smallest CDC_DEPTH, and 46,888 synthesized at the top
  against 16,000, so the whole design is far above the 112,000 instances that
  the plan expects.
- Mutant survivors judged equivalent by reading are not proved.
- The partition's clock summary and flat timing still differ by 1.2 ps on every
  register (group offsets agree within 0.1 ps); the cause was not found (r16).

![ECO'd top after routing](doc/images/fcoe_adapter_eco1_routed.png)

The ECO'd top of run r18 (`make picture-eco`): release 1.1's layout with the
patch in the two SRAM channels above the pause timers.

## Releases

Each release is named by its commit. A tag may be added, but nothing depends on
one. Each is rebuilt from a clean checkout of its commit with an empty build
folder:

    git checkout COMMIT
    make signoff THREADS=4
    make handoff THREADS=4
    signoff run signoff/fc_port.toml --release
    signoff run signoff/fcoe_adapter.toml --release
    signoff run signoff/fcoe_adapter_eco1.toml --release     # release 1.2 on

At release 1.2's commit `make signoff` also builds ECO 1 on release 1.1's top,
signs it off with signoff/fcoe_adapter_eco1.toml and runs the own checks and the
equivalence proof on the ECO'd top, and `make handoff` writes the partition's
views beside the ECO'd top's (`make handoff-levels` writes those of the layouts
under `BUILD`).

| release | commit | record | what changed |
|---|---|---|---|
| 1.2 (not complete) | 0fb024b (inputs of r18) | [r18](runs/r18_eco1.rst) | ECO 1 on release 1.1's routed top: received pause quanta at PAUSE_QUANTUM's length, `ID` 0xFC0E0002; the partition is release 1.1's |
| 1.1 | 0838298 | [r16](runs/r16_release.rst) | fabric pin gates at the foot of the gap (overflow 1,842 to 579, top setup +8.65 to +35.89 ps); clock summary per mode and pin transition; hand-off constraints resolved |
| 1.0 | 08eb3ea | [r14](runs/r14_release.rst) | first release |

What is signed off in each: both levels, `fc_port` and `fcoe_adapter`, in the
functional and shift modes at the SS, TT and FF corners, by `signoff run
--release` (SIGNOFF PASS) and by the own checks listed above. `make handoff`
writes, for each level, into `build/handoff/`:

| view | files |
|---|---|
| layout | `LEVEL.gds` (the top's with the partitions' layouts merged; the SRAMs are empty cells of the kit's names, which the chip's GDS merge fills) |
| abstract | `LEVEL.lef` (pins, blockages by layer, supply pins) |
| timing | `LEVEL_SS.lib`, `LEVEL_TT.lib`, `LEVEL_FF.lib`, one corner a session, with the clock pins' insertion delays |
| netlist | `LEVEL.v` (without physical-only cells), `LEVEL_physical.v` |
| parasitics | `LEVEL_SS.spef`, `LEVEL_TT.spef`, `LEVEL_FF.spef` from sign-off's extraction |
| constraints | `LEVEL.func.sdc`, `LEVEL.shift.sdc`: from release 1.1 every port delay resolved to a number with the register clock pin it counts from, read and timed alone against the block's own constraints; in release 1.0 they source the sign-off command's port-budget helper |

## Tools

The sign-off command `signoff` is required: only its SIGNOFF PASS counts as
signed off. Synthesis, place and route, simulation and equivalence run on the
installed tools described in [tools/README.rst](tools/README.rst); OpenROAD
draws the pictures, Verilator runs the testbench, and rumur (Debian) runs the
protocol models.

## Running

    bash .ci/run                     # the test command: bench, mutants and coverage,
                                     # the top's unit testbenches, reset check, flow to
                                     # global placement, equivalence, early sign-off,
                                     # floorplan check
    make bench                       # the eleven bench runs on the RTL
    make regress-depth               # the workload at CDC_DEPTH 4, 8 and 12
    make model                       # protocol models (outside CI, about 4 minutes)
    make place                       # both levels through placement
    make early                       # early sign-off of both levels
    make signoff                     # both levels to GDS, sign-off and the own checks
    make handoff                     # hand-off views of both levels (after make signoff)
    make eco-source eco-bench eco-units eco-control eco-regress-depth
                                     # ECO 1: patched copy and its tests
    make eco-gds                     # ECO 1 on release 1.1's routed top, to GDS
    make -k eco-checks eco-equiv     # own checks and equivalence on the ECO'd top
    make eco-slack-changes           # endpoints whose slack the ECO made worse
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
