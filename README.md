# Vulpecula-SRU

The striping and reassembly unit (SRU) joins the fabric of an I/O die to one die-to-die port. It takes up to three 256-bit flits a cycle from the fabric, stripes them in rotation over the active PHY modules at 128 bits a module and cycle, and on the way back deskews the modules, checks each flit's CRC and returns the flits in their original order. It runs at 1.0625 GHz in ASAP7. The top level, `sru_top`, holds a row of `NUM_MODULES` = 8 hardened partitions, `sru_module`, each with four `fakeregfile_128x64` SRAMs, under a strip of dispatch, row scheduling, alignment, merge and control-ring logic.

![Routed top level with its eight partitions](runs/sru_top_routed.png)

## Targets and results

Release 1.2 is commit 60ab4e1. It has the refused-mask change of release 1.1 (`STATUS` bits 2 and 3, Interface, Masks) in its RTL, whose freeze is commit e40849c, and a top laid out again from that RTL by a flow whose repair was set right at its causes (`runs/sru_top_recovery.rst`). The partition, the top's outline, the partitions' places and the top's pins are those of release 1.1. The figures below come from its release run: `make signoff` as one command in a clean clone of commit 60ab4e1 with an empty build folder and HOME, and `signoff run --release` on the same build (`runs/release.rst`). A first candidate, commit 4f38554, passed both sign-offs but missed the budget check and the clock balance check; commit 60ab4e1 answers both in the top's layout settings. Commits after 60ab4e1 add records, documents, a fix of the hold trace's reading of the layout's constraints and the routed picture's source, none of which the build uses. Paths through the SRAMs and the SRAMs' power rest on the macro's typical-only view with a 10% derate, so those figures are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 30 ps uncertainty, partition | 0 ps | +27.8 ps | release run, partition sign-off |
| setup, top | 0 ps | +11.5 ps (+10.2 in release 1.1) | release run, top sign-off |
| hold, FF, 8 ps uncertainty, partition | 0 ps, repaired to +6 ps | +7.6 ps | release run, partition sign-off |
| hold, top | 0 ps | +5.3 ps (`shift`), +13.6 ps (`func`); +12.6 in release 1.1 | release run, top sign-off |
| flat timing, one partition netlist in all eight places | 0 ps | setup +19.4 ps (SS), hold +3.8 ps (FF, `shift`) and +7.6 ps (FF, `func`) (+18.9 and +6.8 ps in release 1.1) | release run, `make checks` |
| partition pins against the second budget set, every instance | 0 ps | every port group met, worst setup +17.0 ps (`rx_align`, partition 7, `shift`) and hold +14.4 ps (`ring_out`, partition 3) | release run, `make checks` |
| top's SLVT cells | at most 2,953 (8.2%), its count before the budget views | 250 (0.8%), 5,163 in release 1.1 | release run, `make checks-slvt-sru_top` |
| top's cell area | at most 4,015.1 um2 (goal), its area before the budget views | 3,629.8 um2 (4,148.4 in release 1.1) | release run, top sign-off |
| power, TT | under 329.34 mW (goal), release 1.1 | 326.33 mW (estimate) | release run, top sign-off |
| top's hold buffers | at most 4,043, set from the hold trace (7,903 in release 1.1) | 3,427 (238.7 um2) | release run, `make checks-slvt-sru_top` |
| top's pins | as in release 1.1 | all 3,736 signal pins unchanged | release run, `make checks-pins-sru_top` |
| equivalence with release 1.1, function mode | equivalent | equivalent, 17,283 compare points | `make checks-release-equivalence` on the release run's netlist |
| die area, partition and top | 5,154 and 87,900 um2 | 5,153.2 and 87,899 um2 | release run (goals) |
| static IR drop, partition | 0.5% | 0.347% | release run, partition sign-off |
| static IR drop, top, and both levels | 2.0%, 2.5% in all | 1.689% with each partition at its 38.16 mW, 2.04% in all (estimate) | release run, top sign-off |
| DRC | no violation | none on 52 of the partition's 66 windows over seven draws of its release layout, and on 396 of the 1.2 top's 900 windows over five draws | release run and seed runs (`runs/drc_windows.rst`) |
| partition utilization at the start of placement, aspect ratio | 54%, 2:1 | 53.8%, 101.52 by 50.76 um | floorplan check in CI |
| channels between partitions | 12 um | 4.536 um | top floorplan check |
| transmit and receive throughput | 767.25 bits/cycle | 767.25 each way | bench `workload`, release run at every level |
| transmit latency, fabric to PHY | 8 cycles | 8 | bench `latency`, release run |
| receive latency, last PHY to fabric | 9 cycles | 8 | bench `latency`, release run |
| aligner start after the last marker detect | 3 cycles, min and max | 3 and 3 | bench `workload` (goals), inferred at the fabric port |
| merge path, partition output register to fabric output register | one cycle, no exception | one cycle, timed without exception | release run, sign-off runs and flat timing |
| cells, all levels | about 130,000 | 125,710 placed by the sign-off command's count (eight partitions of 11,661 and the top's 32,422), 83,600 synthesized | release run, sign-off `placement` and `levels` |
| scan shift through every chain | every chain | every chain shifts its length, the two new registers of release 1.1 on chains 0 to 3 | release run, `make checks-scan-*` |
| control outputs known after reset, four-state | none unknown | none unknown at every level | release run, `make checks-four-state-*` |
| clock balance, partitions and SRAMs against their registers | 30 ps | partitions' registers of both clocks within 26.0 ps (SS) and 16.8 ps (FF) of the strip's; SRAM pins within 8.0 ps | release run, `make checks-clocks-*` |
| line and branch coverage, mutants | 90%, 85% | 100%/100%, 96.7% (partition); 99.76%/98.21%, 96.7% (top) | release run |

## Status

The RTL is frozen at commit e40849c, which took the change of release 1.1 (`eco/rtl.patch` of commit e333632) into `rtl/` and nothing else. That ended the freeze of release 1.0 (commit a4b8271). The bench is the locked bench of release 1.1 in `tb/`, which fails on the 1.0 RTL and passes on `rtl/` (`make checks-bench-old-rtl`).

Closed:

- Both levels are signed off: `make signoff` from a clean checkout of commit 60ab4e1 gave SIGNOFF PASS for the partition (27 checks) and the top (28), with `make checks` passing and exit status 0, and `signoff run --release` gave SIGNOFF PASS for both (29 and 30 checks) on the same build, with the locked files compared (`runs/release.rst`). The clean clone stood where the sign-off command finds no locked files, so `make signoff`'s own `lock` check gave N/A; the `--release` runs and CI compare them.
- The locked bench of release 1.1 passes the `lock`, `design` and `bench` checks at both levels on the new RTL, and `make checks-bench-old-rtl` shows its new phases failing on the RTL of release 1.0.
- The top's recovery targets are met in the release run: 250 SLVT cells (at most 2,953), 3,629.8 um2 of cells (at most 4,015.1), 326.33 mW (under 329.34), 3,427 hold buffers (at most 4,043), with sign-off setup and hold positive at both corners, flat timing met in both modes at SS and FF, and every port group of every instance met against the second budget set (`runs/sru_top_recovery.rst`).
- The two misses of the first candidate, commit 4f38554, are closed at their causes. Partition 4's `ring_clk` registers lagged because one clock leaf drove the `ring_clk` pins of partitions 3 and 4; each partition's `ring_clk` pin now has a leaf of its own, and with partition 4's ring clock on time the `ring_in` budgets met as well. The `scan_out` budget that this layout then missed by 5.6 ps, behind a hold buffer at a scan output port, was met by giving each output port that a partition pin drives that pin's fast-view move as its hold output delay (runs 15 and 16 of the recovery record).
- `make handoff` wrote the 1.2 views (`doc/integration.rst`, Release 1.2).
- The partition is that of release 1.1: its final DEF is byte for byte the one that commit e333632 builds on the same machine.
- The top's pins keep their release 1.1 shapes (0 of 3,736 differ), the outline and the partitions' places are unchanged, and the top is equivalent to release 1.1's in function mode (`runs/sru_top_equivalence.rst`).
- The two registers of `STATUS` bits 2 and 3 are on scan chains, and every chain shifts its length.
- The hold buffers of release 1.1 were traced by path class and check (`runs/sru_top_hold_trace.rst`), and their causes were recovered in the flow: the global routes' clock estimate, plain buffers for hold, the router's padding for coupling and the PHY outputs' budget move.
- The functional ECO's machinery left the build, and commit e333632 still builds release 1.1.
- CI (`make ci`, through `.ci/run`) passed from a clean clone of commit 60ab4e1 with an empty HOME in 1,042 s.

Open:

- tool: the partition's mutant score reads 96.7% in every run of this release, where the run of the patience record, on a lighter load, read 100%. The sign-off command's two proofs that mutant 14 (the FIFO read enable held high) changes no output run under fixed CPU limits of 20 and 38 s (`prlimit`), which the configuration's `patience = 3` does not widen, and on a loaded machine both ran out with empty logs. The score's bar (85%) is met either way; the project cannot give the proof more time, and the design is not changed to remove the mutant (`runs/mutants_patience.rst`).
- Sign-off's worst hold fell to +5.3 ps, and flat timing's to +3.8 ps, on the reset bypass path from `rst_n` to `u_reset.core_centre_n` in `shift`, which the layout's own timing reads a few picoseconds better than sign-off. The hold buffers rose by 189 over the first candidate, as the ring output ports now take their pins' own moves in place of a fixed 85 ps.
- The hold trace of the release layout (`runs/sru_top_hold_trace.rst`) finds 703 of its 3,427 hold cells needed by no reading, 533 of them inserted by the repair on the global routes, against the routes' estimate; they are the next recovery, left to the next layout.
- The sign-off command's DRC never draws the 14 partition windows that lie wholly over the SRAMs, whatever the seed, and 504 of the 1.2 top's 900 windows were not drawn in five draws (`runs/drc_windows.rst`).
- The aligner's start is measured by the bench at the fabric port, inferred from the Interface stages, since sign-off refuses a bench that probes inside the design.
- Two model cases, for the overrun check and the dropped error row, find no error because no read passes the skew buffer under the rules; they stay as listed misses.
- The partition's hold keeps 1.6 ps over its repair target of 6 ps.
- The layout's timer refuses the partition's parasitics on bracketed instance names, so flat timing runs in the stand-alone timer. Flat timing in `shift` reads the platform's register libraries, with which the registers behind clock gates get no rising clock edge while `scan_en` is held on; whether that hides paths from its `shift` figures was not examined.
- On the ring and the scan chains between neighbouring partitions, the second set's budgets of the two ends of one path add up to less than the period, so those links rest on the top's timing, its clock tree and flat timing as well as on the budgets at their pins (Specification, Cross-boundary paths).
- `ID` does not tell the releases apart (Design review, M12), and M8 of the review, a `TX_MASK` write in flight at a ring reset, has no bench phase.

## Release notes

### 1.2, commit 60ab4e1

- `rtl/` holds the refused-mask change of release 1.1, and the top is laid out again from it. `ID` is unchanged (Design review, M12). The two new registers of the mask control are on scan chains 0 to 3.
- The top's layout flow: every stage estimates its wires from the extraction rules; the repair on the global routes is the top's own, on failing paths alone, and hold repair takes the RVT delay cells at every stage; hold keeps its 10 ps of margin as clock uncertainty, with every repair just under zero, so that the router's padding for coupling is left out; the fast budget view moves the partition outputs but the PHY outputs, and the ring links once at their outputs; the timing ECO ends with a power recovery from SLVT to LVT (`runs/sru_top_recovery.rst`).
- The top's pins are drawn with their shapes of release 1.1 (`flow/sru_top/pins_released.tcl`), and `make checks-pins-sru_top` compares them. `make checks-slvt-sru_top` bars the top's SLVT cells and hold buffers, and the top's sign-off has goals on its cell area and power.
- The functional ECO of release 1.1 left the build: `eco/`, its sign-off configuration, its design file, its scripts and make targets. The partition's sign-off gives its checks three times their time-outs (`patience`).
- Each partition's `ring_clk` pin has a leaf of the ring clock's tree of its own, as its `clk` pin has, and each output port of the top that a partition pin drives, alone or through buffers, takes that pin's move in the fast budget view as its hold output delay in the layout's constraints (`flow/sru_top/clock_tree_finish.tcl`, `flow/sru_top/layout_constraints.tcl`). These two settings are what commit 60ab4e1 adds to the first candidate, commit 4f38554, which missed the budget check at `ring_in` and the clock balance check at partition 4's `ring_clk`.
- Hand-off: the top's views are new, the partition's are those of releases 1.0 and 1.1 (`doc/integration.rst`, Release 1.2).

### 1.1, commit e333632

- `STATUS` bit 2 reports that the transmitter refused the last combined mask of a reporting sample, and bit 3 that the core's copy of `TX_MASK` alone held fewer than `MIN_ACTIVE` modules (Interface, Masks). Nothing changes at the block's pins.
- The change is a functional ECO on the routed top of release 1.0, with the 1.0 RTL, constraints and layout scripts unchanged, signed off by its own configuration with a `[frozen]` table and goals.

### 1.0, commit 8db3b64

- Eight `sru_module` partitions under `sru_top` in ASAP7 at 1.0625 GHz, with the protocol rules P1 to P6 in the RTL (freeze a4b8271), signed off at both levels.
- The partition's constraints are the second budget set, derived from flat timing (Specification, Cross-boundary paths), and one partition layout meets them in all eight positions.

### Rebuilding releases 1.0 and 1.1

Each release builds from its own commit: `git checkout 8db3b64 && make signoff` builds and signs off release 1.0, and `git checkout e333632 && make signoff` builds release 1.0 again and then the functional ECO of release 1.1 on it, with the sign-off of all three configurations (`runs/release.rst`). Both need an empty build folder and the tools named below.

## Building and testing

The test command is `make ci`. It runs, for the partition and the top, the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, the reference model's unit tests, the partition's flow through placement with the equivalence check of its netlist against the RTL, `signoff run --early` on the placed partition and on the top's synthesized netlist, and the floorplan checks with the bad inputs on which they must fail.

Other targets:

| target | what it does |
|---|---|
| `make model` | the two Murphi models of the link protocol (needs the Debian package `rumur`; outside CI) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, and the project's own checks |
| `make checks-bench-old-rtl` | the bench on the RTL of release 1.0, where the runs with the phases of `STATUS` bits 2 and 3 must fail, and on `rtl/`, where every run must pass (part of `make checks`) |
| `make checks-release-equivalence PREVIOUS_NETLIST_sru_top=FILE` | the equivalence of the top's final netlist with the previous release's, in function mode (`runs/sru_top_equivalence.rst`) |
| `make checks-pins-sru_top` | the top's pins in the final DEF against their released shapes in `flow/sru_top/pins_released.tcl` (part of `make checks`) |
| `make sru_top-released-pins RELEASED_PINS_DEF=FILE` | `flow/sru_top/pins_released.tcl` written again from a released top's final DEF |
| `make drc-seeds-sru_module drc-seeds-sru_top` | the sign-off command's DRC on further window draws, each seed in a folder of its own |
| `make trace` | the trace of the top's repair against the budget views (`runs/sru_top_budget_repair.rst`) |
| `make -j3 FLOW_CORES=1 trace-hold` | the trace of the top's hold cells to the paths and checks they serve, for any build of the top (`runs/sru_top_hold_trace.rst`) |
| `make checks` | the project's own checks on the final views (SLVT share, clock balance, scan shift, four-state reset, flat timing, the partition pins against the budget set in force, the generated partition constraints) |
| `make budgets-derive budgets-sdc` | the second port budget set from flat timing, and the partition's constraints of every set from its template and budget file |
| `make integration-figures` | the tables of the integration notes, from the views and the runs that made them |
| `make handoff` | the hand-off views of both levels (GDS, the partition's LEF and Liberty at SS, TT and FF, netlists, SPEF, the top's SDC and the partition's under both budget sets, the slack at every partition pin against each set, the integration figures) into `build/handoff` |

`make signoff` builds both levels to GDS from the committed files, runs the sign-off command on the partition and the top, and then `make checks`; `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. It was run as one command from a clean clone of commit 60ab4e1 (`runs/release.rst`). In a working checkout each stage runs again only when the content of its inputs changes.

The project needs these installed tools: the `signoff` command (the sign-off, configured in `signoff/`), OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, OpenROAD, Yosys, Verilator, KLayout, Python 3 and the team's synthesis, place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst). `build/` holds every result and is not committed.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, credit pool derivation, protocol models, design review table, integration notes |
| `rtl/` | the RTL, one module per file, with the SRAM's model in `rtl/models/` |
| `tb/` | the self-checking top-level testbench, used at both levels |
| `model/` | the Python reference model and the derivation of the credit pool and staging depth |
| `murphi/` | the protocol models |
| `constraints/` | the SDC of each level by mode |
| `flow/` | the flow settings and hooks of each level, and the checks' make include |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks, the bench's runner and the repair trace |
| `signoff/` | the sign-off configuration of each level, the specification's locked limits and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, layout pictures |
| `tests/cases/` | bad inputs on which the project's checks must fail |
