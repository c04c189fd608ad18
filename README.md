# Vulpecula-SRU

The striping and reassembly unit (SRU) joins the fabric of an I/O die to one die-to-die port. It takes up to three 256-bit flits a cycle from the fabric, stripes them in rotation over the active PHY modules at 128 bits a module and cycle, and on the way back deskews the modules, checks each flit's CRC and returns the flits in their original order. It runs at 1.0625 GHz in ASAP7. The top level, `sru_top`, holds a row of `NUM_MODULES` = 8 hardened partitions, `sru_module`, each with four `fakeregfile_128x64` SRAMs, under a strip of dispatch, row scheduling, alignment, merge and control-ring logic.

![Routed top level with its eight partitions](runs/sru_top_routed.png)

## Targets and results

Release 1.4 is the RTL of commit 770e79c, unchanged from release 1.3, laid out again at both levels by the flow of commit 02f5056, which balances the clock on the wires that routing gives (`runs/clock_balance.rst`). The partition's outline, the partitions' places and the top's pins are those of release 1.1. The figures below come from the build of commit 02f5056 in a clean clone with an empty build folder and HOME (`runs/release.rst`, Release 1.4): `make signoff` built both levels and gave the partition's sign-off; the top's sign-off ran again by the same command with a folder of its own, beside `make -j6 checks` on the same build. Commits after 02f5056 change records and documents alone. Both levels pass the sign-off command and every check of the project's own passes. Paths through the SRAMs and the SRAMs' power rest on the macro's typical-only view with a 10% derate, so those figures are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 30 ps uncertainty, partition | 0 ps | +21.2 ps (+12.1 in release 1.3) | release run, partition sign-off |
| setup, top | 0 ps | +11.1 ps (+17.4 in release 1.3) | release run, top sign-off |
| hold, FF, 8 ps uncertainty, partition | 0 ps, repaired to +6 ps | +8.4 ps | release run, partition sign-off |
| hold, top | 0 ps | +13.5 ps (`func`) and +11.7 ps (`shift`) | release run, top sign-off |
| flat timing, one partition netlist in all eight places, SRAMs derated | 0 ps | setup +14.9 ps (SS), hold +8.4 ps (FF, both modes); at the SRAMs, setup +58.0 ps (writes) and +309.2 ps (reads), hold +17.6 ps | release run, `make checks` |
| partition pins against the second budget set, every instance | 0 ps | every port group met, worst setup +12.5 ps (`rx_align`, partition 5, `shift`) and hold +21.7 ps (`rst_n`, partition 0, `func`) | release run, `make checks` |
| top's SLVT cells | at most 2,953 (8.2%), its count before the budget views | 358 (1.1%) | release run, `make checks-slvt-sru_top` |
| top's cell area | at most 4,015.1 um2 (goal), its area before the budget views | 3,535.4 um2 | release run, top sign-off |
| power, TT | under 329.34 mW (goal), release 1.1 | 325.69 mW (estimate) | release run, top sign-off |
| top's hold buffers | at most 4,043, set from the hold trace | 1,533 | release run, `make checks-slvt-sru_top` |
| top's pins | as in release 1.1 | all 3,736 signal pins unchanged | release run, `make checks-pins-sru_top` |
| die area, partition and top | 5,154 and 87,900 um2 | 5,153.2 and 87,899 um2 | release run (goals) |
| static IR drop, partition | 0.5% | 0.304% | release run, partition sign-off |
| static IR drop, top, and both levels | 2.0%, 2.5% in all | 1.684% with each partition at its 38.05 mW, 1.99% in all (estimate) | release run, top sign-off |
| DRC | no violation | none on the 36 of the partition's 66 windows and the 180 of the top's 900 windows that the release run drew, nor on the 52 and 398 windows that seven and five draws reached | release run, DRC seed runs |
| partition utilization at the start of placement, aspect ratio | 54%, 2:1 | 54.8%, 101.52 by 50.76 um | floorplan check in CI |
| channels between partitions | 12 um | 4.536 um | top floorplan check |
| transmit and receive throughput | 767.25 bits/cycle | 767.25 each way; 639.38 at five modules from ready's rise at reaction times 0 and 1 and drawn per credit | bench `workload` and `five`, release run at every level |
| transmit latency, fabric to PHY | 8 cycles | 8 | bench `latency`, release run |
| receive latency, last PHY to fabric | 9 cycles | 8 | bench `latency`, release run |
| aligner start after the last marker detect | 3 cycles, min and max | 3 and 3 | bench `workload` (goals), inferred at the fabric port |
| merge path, partition output register to fabric output register | one cycle, no exception | one cycle, timed without exception | release run, sign-off runs and flat timing |
| cells, all levels | about 130,000 | 123,930 placed (eight partitions of 11,577 and the top's 31,314, by the SLVT check's count), 86,155 synthesized | release run |
| scan shift through every chain | every chain | every chain shifts its length | release run, `make checks-scan-*` |
| control outputs known after reset, four-state | none unknown | none unknown at every level | release run, `make checks-four-state-*` |
| clock balance, partitions and SRAMs against their registers | 30 ps | partitions' registers within 11.7 ps of the strip's mean at SS and 10.8 ps at FF; SRAM clock pins within 5.3 ps of their registers at SS and 5.0 ps at FF | release run, `make checks-clocks-*` |
| line and branch coverage, mutants | 90%, 85% | 100%/100%, 100% (partition); 99.77%/98.28%, 93.3% (top) | release run |

## Status

The RTL of release 1.4 is that of release 1.3, commit 770e79c: the RTL of release 1.2 (freeze e40849c) with the transmit mover, the staging's read ports and its reuse of a freed entry, and the crossing words mended (`runs/staging_and_crossings.rst`). The bench in `tb/` adds a phase to `five` and one to `ring`, which fail on the RTL of release 1.2 and pass on `rtl/` (`make checks-bench-old-rtl`).

Closed:

- Both levels pass the sign-off command on the layout of release 1.4: the build of commit 02f5056 gave SIGNOFF PASS for the partition (28 checks) and the top (29 checks, among them `goals` and `lock`), with the locked files compared, and `make -j6 checks` passed on the same build (`runs/release.rst`, Release 1.4).
- Clock balance at both corners at both levels. The partition's stages estimate their wires from the extraction rules, as the top's do, so the tree stage balances the SRAM clock copies on the estimate that the routed layout keeps; the top's tree stage balances each partition by its registers' mean arrival, which the partition writes beside each corner's view; and the top's power recovery leaves the clock tree's cells alone. On the layout of release 1.3 rebuilt by the flow of commit f96f8ae, `make checks-clocks-sru_module-slow` fails at +31.7 ps and `make checks-clocks-sru_top-slow` at -48.2 ps (15 of 80 items); on the layout of release 1.4 all four clock checks pass (`runs/clock_balance.rst`).
- Staging at five modules: full bursts on modules 0 to 4 from ready's rise at reaction times 0 and 1 and drawn per credit carry 639.38 bits per cycle with no flit lost, where the RTL of release 1.2 lost a flit. Credit pool and staging describes the mover that the RTL has.
- Snapshots across short core resets: every `STATUS` and `MARKERS` read across 18 core resets of 2 to 7 edges returns the value from before the reset or one from after it, where the RTL of release 1.2 read `STATUS` as zero. The sign-off configurations' reasons for the qualified crossings describe the mended crossing.
- Flat timing gives the SRAMs the partition's derate on delays and checks, in both modes at both corners, and passes on the new layout, as does the budget check in every port group.
- The top's targets of release 1.2 hold on the new layout: 358 SLVT cells, 3,535.4 um2, 325.69 mW, 1,533 hold buffers, and its pins unchanged.
- `make handoff BUDGET_RUNS=` ran on the build of release 1.4 after its checks and wrote its hand-off views, so `doc/integration.rst` gives the views and figures of release 1.4.
- On the same build, `signoff run --release` gave SIGNOFF PASS for the partition (29 checks) and the top (30 checks, `record` among them); the sign-off command's DRC drew 52 of the partition's 66 windows and 398 of the top's 900 over seven and five draws, with no violation (`runs/drc_windows.rst`); the hold trace finds 793 of the top's 1,533 hold cells needed by sign-off (`runs/sru_top_hold_trace.rst`); and the top's final netlist is equivalent in function mode to that of the rebuilt layout of release 1.3 (`make checks-release-equivalence`).
- Interface states the eight rules that it left open or stated wrongly (Flit kinds, Frames, Alignment, Receive, Markers while running, Top registers, Resets).
- CI (`make ci`, through `.ci/run`) passed from clean clones of the records commits 38580c3 (566 s) and 30c9445 (714 s) with an empty HOME.

Open:

- The partition's setup slack, +21.2 ps, stays below release 1.2's +27.8 ps. Its worst path now runs from `phy_rx_data[26]` into the receive deframer's `beat_locked` register, under the input budget of the PHY port; the cause of the drop was not traced.
- The top's mutant score is 93.3%: its survivor 16 holds `settled` at 1 in a partition's snapshot crossing, which lets the source load a new word right after its reset. In a zero-delay simulation the destination then takes the new word in place of the old one, both of which Interface allows, so the bench cannot see the hazard that the settle count guards against. The partition's control survivors are 92, 101 and 104 (85%, the bar).
- tool: the partition's mutant score read 100% in this release run and 96.7% in earlier ones. The sign-off command runs the proofs of its FIFO read-enable mutant under fixed CPU limits of 20 and 38 s (`prlimit`), which `patience = 3` does not widen, and on a loaded machine they run out (`runs/mutants_patience.rst`). The bar (85%) is met either way.
- The bench runs at eight modules only, so the staging fault was not run at six modules.
- The sign-off command's DRC never draws the 14 partition windows that lie wholly over the SRAMs, whatever the seed (`runs/drc_windows.rst`).
- The aligner's start is measured by the bench at the fabric port, inferred from the Interface stages, since sign-off refuses a bench that probes inside the design.
- Two model cases, for the overrun check and the dropped error row, find no error because no read passes the skew buffer under the rules; they stay as listed misses.
- The layout's timer refuses the partition's parasitics on bracketed instance names, so flat timing runs in the stand-alone timer. Flat timing in `shift` reads the platform's register libraries, with which the registers behind clock gates get no rising clock edge while `scan_en` is held on; whether that hides paths from its `shift` figures was not examined.
- On the ring and the scan chains between neighbouring partitions, the second set's budgets of the two ends of one path add up to less than the period, so those links rest on the top's timing, its clock tree and flat timing as well as on the budgets at their pins (Specification, Cross-boundary paths).
- `ID` does not tell the releases apart (Design review, M12), and M8 of the review, a `TX_MASK` write in flight at a ring reset, has no bench phase.

## Release notes

### 1.4, RTL of commit 770e79c, built from commit 02f5056

- The RTL, the bench, the constraints and the top's pins are those of release 1.3. Both levels are laid out again so that the clock balance check passes at both corners (`runs/clock_balance.rst`).
- The partition's stages estimate their wires from the extraction rules (`tools/layer_parasitics.tcl`, the top's since release 1.2), and its tree stage sets no clock wire value of its own. Its clock reaches the registers about 160 ps after the pin at SS, against about 250 ps in release 1.3.
- Each corner's view session of the partition writes the registers' mean clock arrival beside the view, and the top's tree stage balances each partition by that mean, in place of the midpoint of the view's clock tree paths (`flow/sru_top/partition_clock.tcl`). The top's power recovery leaves cells that drive clock nets in their flavour.
- Hand-off: every view of both levels is new, and the block's clock insertion is shorter (`doc/integration.rst`, Release 1.4).

### 1.3, RTL of commit 770e79c, built from commit 825dc9c

- Transmit staging: the mover that writes staged flits into the FIFO goes on with the next staged flit while the bypass sends the oldest, on a read port of its own, and a staging entry can take a new flit at the edge at which its flit leaves. At five active modules a fabric faster than `R_MAX` lost flits in staging before (`runs/staging_and_crossings.rst`).
- Crossing words: the held word of each request and acknowledge crossing has no reset and changes only as a new request rises, and after a reset of its source the next word waits `SETTLE_CYCLES`. A core reset could clear the snapshot word that the ring side was taking before, and `STATUS` could read zero.
- The bench's `five` run opens with full bursts on modules 0 to 4 from ready's rise, and its `ring` run ends with reads across 18 short core resets. Both fail on the RTL of release 1.2 (`make checks-bench-old-rtl`).
- The project's timing checks, flat timing among them, give the SRAMs the partition's derate (0.90 and 1.10 on delays, 1.10 on checks) in both modes at both corners, and flat timing reports the worst paths at the SRAMs.
- Both levels are laid out again by the flow of release 1.2, unchanged. The partition's outline, the partitions' places and the top's pins are those of release 1.1.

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

### Rebuilding earlier releases

Each release builds from its own commit: `git checkout 8db3b64 && make signoff` builds and signs off release 1.0, `git checkout e333632 && make signoff` builds release 1.0 again and then the functional ECO of release 1.1 on it, with the sign-off of all three configurations, `git checkout 60ab4e1 && make signoff` builds release 1.2, and `git checkout 825dc9c && make signoff` builds release 1.3 (`runs/release.rst`). Each needs an empty build folder and the tools named below. The ECO scripts and patches of release 1.1 are in the tree of commit e333632 only, and no ECO or metal change of an earlier layout applies to this one.

## Building and testing

The test command is `make ci`. It runs, for the partition and the top, the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, the reference model's unit tests, the partition's flow through placement with the equivalence check of its netlist against the RTL, `signoff run --early` on the placed partition and on the top's synthesized netlist, and the floorplan checks with the bad inputs on which they must fail.

Other targets:

| target | what it does |
|---|---|
| `make model` | the two Murphi models of the link protocol (needs the Debian package `rumur`; outside CI) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, and the project's own checks |
| `make checks-bench-old-rtl` | the bench on the RTL of release 1.0, where the runs with the phases of `STATUS` bits 2 and 3 and `five` must fail, on the RTL of release 1.2, where `five` and `ring` must fail, and on `rtl/`, where every run must pass (part of `make checks`) |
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

`make signoff` builds both levels to GDS from the committed files, runs the sign-off command on the partition and the top, and then `make checks`; `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. For release 1.3 it ran in a clean clone of commit 825dc9c, after the flows of both levels, with its checks run by `make -j6 checks` (`runs/release.rst`). In a working checkout each stage runs again only when the content of its inputs changes.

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
