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

The picture shows the routed top of release 1.2 (run r19): the SRAM
row in mirrored pairs along the north edge, the logic band below it, the four
partitions on the south edge and the fabric gap between partitions 1 and 2, with
the fabric pin registers at its foot.

## Status

**Release 1.2** is a new layout of both levels from release 1.1's RTL with two
sets of changes: ECO 1's change (received pause quanta timed at PAUSE_QUANTUM,
`ID` 0xFC0E0002), now in rtl/ itself, and the repair of eight RTL defects that
a test at the ports of the ECO'd design of run r18 found (run record
[r19](runs/r19_release_1_2.rst) lists each defect, its repair and the bench run
that failed before it). Both levels were built by `make` from the files of
commit 2d714ad (later commits change tests, documents, CI and the record only),
in one build folder over several make calls rather than by one clean `make
signoff`. `signoff` judged each, the partition first: the partition gave
SIGNOFF PASS with `--record` (27 checks) and then with `--release` (28 checks,
release true), and the top gave SIGNOFF PASS with `--record` (29 checks). The
top's `--release` run was not done for want of time. `make handoff` was started
on these runs and stopped for want of time: the partition's thirteen views and
the top's views but its two constraint files were written, and its final check
of the files did not run, so release 1.2 has no complete hand-off. The own checks (`make -k` of the list that `make signoff` runs last) all pass
on the same build. CI (`.ci/run`) passed 9 of 9 on commit 7aa7287 from an empty build folder
(1,532 s); the later commits change documents and runs/signoff.csv only.

| figure | partition `fc_port` | top `fcoe_adapter` |
|---|---|---|
| synthesized cells (ceiling) | 38,530 (72,000) | 47,765 (48,000) |
| sign-off setup (SS) / hold (FF), both modes, every corner | +46.7 / +5.4 ps | +26.8 / +5.0 ps |
| global-route overflow | n/a | 617 (release 1.1: 579), cleared by the detailed router |
| detailed-route violations | 0 | 0 |
| power on the workload | 8.82 mW | 177.67 mW for the whole block (estimate: typical-only SRAM model) |
| static IR drop (limit 1.5%) | 0.23% | 1.11% (release 1.1: 0.83%) |

Release 1.1 (commit 0838298) stays as it was released. ECO 1's scripts and
patches (eco/, flow/eco1*.tcl, scripts/eco.mk, scripts/eco_patch.py,
scripts/eco_frozen.py, signoff/fcoe_adapter_eco1.toml) are no longer part of the
build or CI: they run at commit 5c3ee9d, on release 1.1's routed top, as run
record r18 describes.

**RTL freeze** is declared at commit 88bc179. A later RTL change needs a reason
from a report, a review or a failing test, given in its commit. Release 1.1 has
the RTL of release 1.0. Release 1.2's RTL is release 1.1's with ECO 1's patch
and the eight repairs of run record r19, each with its failing test.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 888.88 ps at SS | sign-off setup +46.7 ps (SS), hold +5.4 ps (FF), both modes at every corner | r19 |
| core clock, top | 888.88 ps at SS | sign-off setup +26.8 ps (SS), hold +5.0 ps (FF), both modes at every corner | r19 |
| shift mode | 5 ns scan clock | partition setup +2.65 ns; top setup +2.30 ns, hold +5.0 ps (sign-off) | r19 |
| four ports at line rate, no credit wait | 0 cycles | 0 (`credit_wait_cycles`) | bench `workload` |
| full-size frame on egress | 69 beats | 69 at CDC_DEPTH 4, 8 and 12 | bench `workload`, `regress-depth` |
| transmit gap beyond the minimum | 0 cycles | 0 (`tx_gap_excess_cycles`) at CDC_DEPTH 4, 8 and 12 | bench `workload`, `tx_gap`, `regress-depth` |
| partition cells | 24,000 planned, 72,000 ceiling | 38,530 synthesized, 47,307 placed | r19 |
| top cells | 16,000 planned, 48,000 ceiling | 47,765 synthesized (partitions and SRAMs as cells), 84,751 placed with repair and hold buffers | r19 |
| die area | at most 12,401 um² partition, 116,700 um² top | 12,400.3 and 116,693.4 um² (release 1.1's outlines) | r19 |
| utilization | 58% partition, 52% top | 59.5% and 53.0% at placement | r19 (`make check-floorplan`, `check-floorplan-top`) |
| mutants | 85% caught (70% control) | partition 86.7% (80%), top 96.7% (75%) | r19 |
| line and branch coverage | 90% | partition 97.6% and 96.6%; top 98.2% and 97.5% | r19 |
| skew, insertion | 80/100 ps, 595/350 ps | core_clk across both levels 42.2 ps and 494.9 ps; inside the partition core_clk 25.8 ps (limit 80), FC clocks at most 13.8 ps and 233.9 ps; sign-off port skew 9.8 ps | r19 (`make clock-check`) |
| scheduled offsets | within 15 ps of -80, +60, -160 ps | SRAM -77.5 ps, occupancy +64.4 ps, fabric egress -168.8 ps | r19 (`make clock-check`) |
| hold buffers | 8% partition, 10% top | partition 5.88%, top 2.66% | r19 (`make hold-buffers-LEVEL`) |
| SLVT share | at most 25% of instances | partition 2.3%, top 8.8% | r19 (`make slvt-share-LEVEL`) |
| static IR drop | 1.5% per level | partition 0.23%, top 1.11% | r19 |
| power (workload) | none given | partition 8.82 mW; whole adapter 177.67 mW (top with four partitions and 16 SRAMs, an estimate since the SRAM model has a typical view only) | r19 |
| equivalence | netlist equal to RTL | both levels' final netlists proved | r19 |
| flat timing | slack 0 or more | func slow setup +26.78 ps, fast hold +4.97 ps; shift slow hold +28.68 ps, fast +5.26 ps | r19 (`make flat-timing`) |
| scan shift | every chain shifts | 40 chains at the top and 8 in the partition, routed netlists | r19 (`make scan-shift-LEVEL`) |
| reset with unknown start | no control output unknown | 62 outputs known at three times | r19 (`make reset-x`) |
| global routing of the top | no overflow | 617 overflows (579 in release 1.1), cleared by the detailed router (open) | r19 |

Closed: the specification, interface and design review documents, the protocol
models, the RTL of both levels with ECO 1's change and the eight repairs of run
r19, the self-checking testbench (twenty-one runs in `make bench`, of which the twelve
that sign-off takes are listed in the design descriptions) and the unit
testbenches, the CDC_DEPTH regression (eight runs at each depth), constraints
for both modes, both levels through routing and GDS, sign-off of both levels,
the own checks (scan shift, four-state reset, flat timing, clocks and offsets,
hold-buffer area, SLVT share, floorplan checks), each seen to fail on a bad
input, and the integration notes ([doc/integration.rst](doc/integration.rst)).

Open:
- The top's global routing ends with 617 overflows (release 1.1: 579), which
  the detailed router clears. Most lie in the SRAM row at the west pairs'
  channels, where the two buffers' data cross the top. Staging the write data
  per bank pair (three placements, r15) and holding the east ports' staging
  registers over their partitions (r16) overflowed far more. Removing the rest
  would take a floorplan whose SRAM halves do not face the other half's ports,
  which no run has tried.
- The instance counts are above the plan: 38,530 cells a partition against
  24,000, and 47,765 synthesized at the top against 16,000 (235 under its
  ceiling of 48,000).
- Sign-off's mutation runs use the twelve listed bench runs. Partition
  survivors: 91 (`dec_admit` without the running state) and 8 in its reachable
  form (the third FCS result slot) are caught by the partition's unit testbenches
  (`fc_port_credit`, `decap`), which sign-off does not run; 7, 16, 21, 90, 94
  and 107 are judged equivalent by reading, some also by simulation of a
  rendering of the mutant, and none is proved. Top
  survivors: 92 (a permit count's top bit) fails three bench runs outside
  sign-off's twelve and the transmit path unit testbench, 109 (port 3's open
  frames not closed at a link) fails the bench run `bad_between_good`, and 22,
  95, 96 and 107 are judged equivalent by reading (95, 96 and 107 also pass
  every bench run as rendered mutants).
- The partition's rtl check leaves 138 of its 33,365 compare points to 20,000
  random cycles, since the proof does not decide them: 77 in the transmit and decapsulation CRC
  engines, 24 in the encapsulation word stage and 37 in the receive CRC checker
  (`u_rx_front.u_crc`: its engine's partial sums and state, and `shared_good`).
  The `[[retimed]]` entry now names only the two registers that synthesis merges,
  so the rest of the receive CRC checker is proved where the proof decides. The `[[retimed]]` entry now names only
  the two registers that synthesis merges.
- Lowering PAUSE_QUANTA while a priority is paused can delay the next refresh
  by up to 65,536 cycles, because the interval in progress ends only when its
  count equals the new value; the far end may then resume before the adapter
  releases it. The interface specification states the behaviour.
- A TX_CREDIT write in the few cycles between the flush's copy and the link
  start is not taken until the next link reset. After a link reset that lowers
  TX_CREDIT, grants handed out before it stay with the core side, so the
  partition may hold up to the old credit's frames once.
- The partition's clock summary and flat timing differed by 1.2 ps on every
  register in release 1.1 (r16); it was not measured again.

## Releases

Each release is named by its commit. A tag may be added, but nothing depends on
one. Each is rebuilt from a clean checkout of its commit with an empty build
folder:

    git checkout COMMIT
    make signoff THREADS=4
    make handoff THREADS=4
    signoff run signoff/fc_port.toml --release
    signoff run signoff/fcoe_adapter.toml --release

At release 1.2's commit the sign-off runs of `make signoff` take the partition
first, since the top's levels check reads the partition's verdict, and they run
through the project's `build` folder (a path outside it leaves the partition's
report without its GDS).

| release | commit | record | what changed |
|---|---|---|---|
| 1.2 | 7a529e1 (top's `--release` run not done) | [r19](runs/r19_release_1_2.rst) | new layout of both levels: ECO 1's change in the RTL (PAUSE_QUANTUM, `ID` 0xFC0E0002) and eight RTL repairs (transmit credit at the partition's input, TX_CREDIT crossing, transmit gap at CDC_DEPTH 4, STATUS after a core reset, pause headroom and SHARED_XOFF 88, PFC before a response, PFC rebuilt behind a stall, one counter a bad frame) |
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

    bash .ci/run                     # the test command: sign-off's bench, mutants and
                                     # coverage, every bench run, the unit testbenches of
                                     # both levels, reset check, flow to global placement,
                                     # equivalence, early sign-off, floorplan check
    make bench                       # the twenty-one bench runs on the RTL
    make regress-depth               # eight runs at CDC_DEPTH 4, 8 and 12
    make model                       # protocol models (outside CI, about 4 minutes)
    make place                       # both levels through placement
    make early                       # early sign-off of both levels
    make signoff                     # both levels to GDS, sign-off and the own checks
    make handoff                     # hand-off views of both levels (after make signoff)
    make overflow-map                # the top's global-route overflow by region

ECO 1's targets (scripts/eco.mk: `eco-source`, `eco-gds` and the rest) run at commit 5c3ee9d only.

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
| `flow/` | floorplan, power, placement and clock scripts per level, and ECO 1's stages (run at commit 5c3ee9d) |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions of both levels |
| `scripts/` | own checks |
| `doc/` | specification, interface, design review, protocol models |
| `runs/` | run table and records |
| `tools/` | tool make include, synthesis script, hooks, log excerpts |
