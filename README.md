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

The picture shows the routed top of release 1.4 (run r21): the SRAM
row in mirrored pairs along the north edge, the logic band below it, the four
partitions on the south edge and the fabric gap between partitions 1 and 2, with
the fabric pin registers at its foot.

## Status

**Release 1.4** is a new layout of the top from release 1.3's RTL with one
repair that a test at the ports of release 1.3 found: a frame of a paused
priority chosen just before the pause took effect could wait behind a PFC
frame, a refresh and a response and start up to 31 cycles after the received
PFC frame's last beat, against the 24 that the specification gives. A chosen
frame whose first beat is not yet read now goes back to its queue when its
priority becomes paused. Run record [r21](runs/r21_release_1_4.rst) gives the
defect, the bench run `pause_behind_controls` that failed before the repair,
the layout and the sign-off. The partition's sources are unchanged, and its
layout is release 1.3's, built again.

Both levels were built and signed off by one `make signoff`
(`SIGNOFF_FLAGS=--record`, 8 threads) in a clean checkout of commit 60df984 with
an empty build folder (later commits change tests, documents and the record
only). The partition gave SIGNOFF PASS (26 checks), the top SIGNOFF PASS (28
checks), and every own check that the target runs last passed. In that checkout
the lock check does not apply, since the locked limits are not beside it. A
second build, made stage by stage in the working build folder, gave the same DEF
at both levels. Its sign-off runs, which also read the locked limits, gave
SIGNOFF PASS for the partition (28 checks) and with `--release` (28 checks,
release true), and for the top with `--release` (30 checks, release true) on the
clean run's recorded figures. `make handoff` then ran in the clean checkout on
the clean run's sign-off folders and ended without error (1 h 13 min): both
levels' views, 25 files, are present, and none of the four constraint files
sources a file or names the sign-off command's folder. CI (`.ci/run`) passed 9
of 9 on commit 42604e4 from an empty build folder in 1,708 s, above the aim of
20 minutes; the later commits change documents, pictures and runs/signoff.csv
only. Excerpts of the sign-off summaries are in
[runs/r21_signoff.txt](runs/r21_signoff.txt).

| figure | partition `fc_port` | top `fcoe_adapter` |
|---|---|---|
| synthesized cells (ceiling) | 38,755 (72,000) | 47,957 (48,000) |
| sign-off setup (SS) / hold (FF), both modes, every corner | +47.4 / +9.1 ps | +12.5 / +5.1 ps |
| global-route overflow | n/a | 385 (release 1.3: 458), cleared by the detailed router |
| detailed-route violations | 0 | 0 |
| power on the workload | 9.04 mW | 174.36 mW for the whole block (estimate: typical-only SRAM model) |
| static IR drop (limit 1.5%) | 0.24% | 0.96% (release 1.3: 1.18%) |

Release 1.3 (commit 5cc3645), release 1.2 (commit 7a529e1) and release 1.1
(commit 0838298) stay as they were released. Release 1.3 misses the 24 cycles
for a paused priority's last frame (up to 31 in the new bench run). ECO 1's
scripts and patches (eco/, flow/eco1*.tcl, scripts/eco.mk, scripts/eco_patch.py,
scripts/eco_frozen.py, signoff/fcoe_adapter_eco1.toml) are not part of the
build or CI: they run at commit 5c3ee9d, on release 1.1's
routed top, as run record r18 describes.

**RTL freeze** is declared at commit 88bc179. A later RTL change needs a reason
from a report, a review or a failing test, given in its commit. Release 1.1 has
the RTL of release 1.0. Release 1.2's RTL is release 1.1's with ECO 1's patch
and the eight repairs of run record r19, release 1.3's is release 1.2's
with the four repairs of run record r20, and release 1.4's is release 1.3's
with the repair of run record r21, each with its failing test.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 888.88 ps at SS | sign-off setup +47.4 ps (SS), hold +9.1 ps (FF), both modes at every corner | r20 |
| core clock, top | 888.88 ps at SS | sign-off setup +12.5 ps (SS), hold +5.1 ps (FF), both modes at every corner | r21 |
| shift mode | 5 ns scan clock | partition setup +2.60 ns (r20); top setup +2.29 ns, hold +5.1 ps (sign-off) | r21 |
| four ports at line rate, no credit wait | 0 cycles | 0 (`credit_wait_cycles`) | bench `workload` |
| full-size frame on egress | 69 beats | 69 at CDC_DEPTH 4, 8 and 12 | bench `workload`, `regress-depth` |
| transmit gap beyond the minimum | 0 cycles | 0 (`tx_gap_excess_cycles`) at CDC_DEPTH 4, 8 and 12 | bench `workload`, `tx_gap`, `regress-depth` |
| partition cells | 24,000 planned, 72,000 ceiling | 38,755 synthesized, 46,382 placed | r20 |
| top cells | 16,000 planned, 48,000 ceiling | 47,957 synthesized (partitions and SRAMs as cells; 47,937 by sign-off's count), 83,128 placed with repair and hold buffers | r21 |
| die area | at most 12,401 um² partition, 116,700 um² top | 12,400.3 and 116,693.4 um² (release 1.1's outlines) | r20 |
| utilization | 58% partition, 52% top | 59.9% and 52.6% at placement | r20 (`make check-floorplan`, `check-floorplan-top`) |
| mutants | 85% caught (70% control) | partition 86.7% (80%), top 96.7% (70%) | r20, r21 |
| line and branch coverage | 90% | partition 97.6% and 96.6% (r20); top 98.0% and 97.3% | r21 |
| skew, insertion | 80/100 ps, 595/350 ps | core_clk across both levels 49.6 ps and 491.2 ps; inside the partition core_clk 20.0 ps (limit 80), FC clocks at most 17.6 ps and 244.0 ps; sign-off port skew at most 22.6 ps (limit 44.4) | r21 (`make clock-check`) |
| scheduled offsets | within 15 ps of -80, +60, -160 ps | SRAM -69.1 ps, occupancy +65.4 ps, fabric egress -145.3 ps | r21 (`make clock-check`) |
| hold buffers | 8% partition, 10% top | partition 4.67%, top 2.66% | r21 (`make hold-buffers-LEVEL`) |
| SLVT share | at most 25% of instances | partition 1.7%, top 5.8% | r21 (`make slvt-share-LEVEL`) |
| static IR drop | 1.5% per level | partition 0.24%, top 0.96% (release 1.3: 1.18%) | r21 |
| power (workload) | none given | partition 9.04 mW; whole adapter 174.36 mW (top with four partitions and 16 SRAMs, an estimate since the SRAM model has a typical view only) | r21 |
| equivalence | netlist equal to RTL | both levels' final netlists proved | r21 |
| flat timing | slack 0 or more | func slow setup +12.54 ps, fast hold +5.12 ps; shift slow hold +30.64 ps, fast +6.18 ps | r21 (`make flat-timing`) |
| scan shift | every chain shifts | 40 chains at the top and 8 in the partition, routed netlists | r21 (`make scan-shift-LEVEL`) |
| reset with unknown start | no control output unknown | 62 outputs known at three times | r21 (`make reset-x`) |
| global routing of the top | no overflow | 385 overflows (458 in release 1.3), cleared by the detailed router (open) | r21 |

Closed: the specification, interface and design review documents, the protocol
models, the RTL of both levels with ECO 1's change and the repairs of runs r19,
r20 and r21, the self-checking testbench (twenty-six runs in `make bench`, of which
the twelve that sign-off takes are listed in the design descriptions) and the
unit testbenches, the CDC_DEPTH regression (thirteen runs at each depth),
constraints for both modes, both levels through routing and GDS, sign-off of
both levels, the own checks (scan shift, four-state reset, flat timing, clocks
and offsets, hold-buffer area, SLVT share, floorplan checks), each seen to fail
on a bad input, and the integration notes
([doc/integration.rst](doc/integration.rst)).

Open:
- The top's global routing ends with 385 overflows (release 1.3: 458), which the
  detailed router clears. By `make overflow-map`, 323 lie in the logic band
  between the partitions and the SRAM row (279 of them at x 100 to 250 um, where
  the two buffers' data cross the top), 35 in the pin strip under the partitions
  and 18 in the SRAM row. Staging the write data per bank pair (three
  placements, r15) and holding the east ports' staging registers over their
  partitions (r16) overflowed far more. Removing the rest would take a floorplan
  whose SRAM halves do not face the other half's ports, which no run has tried.
- The instance counts are above the plan: 38,755 cells a partition against
  24,000, and 47,957 synthesized at the top against 16,000 (43 under its
  ceiling of 48,000).
- The top's control mutants are caught at 70%, the limit itself, with the
  survivors of release 1.3. Sign-off's mutation runs use the twelve listed bench
  runs, so the new run `pause_behind_controls` does not count in them. Top
  survivors: 107 (the reset of port 3's TX_CREDIT hold synchronizer inverted)
  fails the bench run `credit_core_reset`, and 97 (a permit count's top bit)
  fails `shared_headroom`, `pfc_rebuild` and `credit_pause`, all outside
  sign-off's twelve. 93 (port 2's TX_CREDIT copy never stopped) takes only a
  write that lands in the 8 cycles between the link start and the transmit
  side's load, which software cannot place there: a write lands 14 cycles after
  the STATUS read before it at the earliest. 22, 95, 96 and 108 are judged
  equivalent by reading, as in release 1.2 (108 is release 1.2's 107). None of
  these is proved. Partition survivors: 91 and 8 in its reachable form are
  caught by the partition's unit testbenches, which sign-off does not run; 7,
  16, 21, 90, 94 and 107 are judged equivalent by reading.
- The partition's rtl check leaves 141 of its 33,509 compare points to random
  cycles in the record runs (138 of 33,365 in release 1.2), and 762 in its
  release run, which ran while the machine was loaded with two other sign-off
  runs. The proof leaves them undecided (most in the CRC engines, the
  encapsulation word stage and the receive CRC checker). The `[[retimed]]`
  entry names only the two registers that synthesis merges. The top's rtl
  check leaves 73 of its 51,906 compare points to random cycles (65 in
  release 1.3), most in the fabric ingress CRC engine.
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

From release 1.2 the sign-off runs of `make signoff` take the partition
first, since the top's levels check reads the partition's verdict, and they run
through the project's `build` folder (a path outside it leaves the partition's
report without its GDS). A run empties its `--out` folder, and `make handoff`
reads the sign-off folders of both levels, so the release runs come after the
hand-off or take folders of their own. A top sign-off run needs about 12 GB;
two beside each other and a third job ran out of memory on a 47 GB machine.

| release | commit | record | what changed |
|---|---|---|---|
| 1.4 | 057c3ce | [r21](runs/r21_release_1_4.rst) | new layout of the top with one RTL repair (a chosen frame whose priority becomes paused before its first beat is read goes back to its queue, so a paused priority's last frame starts within 24 cycles again); the egress gap after a stall stated |
| 1.3 | 5cc3645 | [r20](runs/r20_release_1_3.rst) | new layout of both levels with four RTL repairs (refresh after a lowered PAUSE_QUANTA, TX_CREDIT taken on every way to a link start, unused transmit grants given back at a link reset, control frames ahead of data at every boundary) and one flow repair (route repair one action a net) |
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
    make bench                       # the twenty-six bench runs on the RTL
    make regress-depth               # thirteen runs at CDC_DEPTH 4, 8 and 12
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
