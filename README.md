# Vulpecula-SRU

The striping and reassembly unit (SRU) joins the fabric of an I/O die to one die-to-die port. It takes up to three 256-bit flits a cycle from the fabric, stripes them in rotation over the active PHY modules at 128 bits a module and cycle, and on the way back deskews the modules, checks each flit's CRC and returns the flits in their original order. It runs at 1.0625 GHz in ASAP7. The top level, `sru_top`, holds a row of `NUM_MODULES` = 8 hardened partitions, `sru_module`, each with four `fakeregfile_128x64` SRAMs, under a strip of dispatch, row scheduling, alignment, merge and control-ring logic.

![Routed top level with its eight partitions](runs/sru_top_routed.png)

## Targets and results

Release 1.1 is commit e333632. It is release 1.0 (commit 8db3b64) with one functional change made as an ECO on the released top: `STATUS` bits 2 and 3 report a refused transmit mask and whether this die's own mask caused it (Interface, Masks; Specification, Functional ECO). The 1.0 RTL, constraints and layout scripts are unchanged, and the change's RTL and bench edits are patches in `eco/`. The figures below come from the release run of release 1.1: `make signoff` as one command in a clean clone of commit e333632 with an empty build folder (`runs/release.rst`). It rebuilt the partition and the 1.0 top, with DEFs identical to those of the 1.0 release run, then the ECO'd top, and gave SIGNOFF PASS for all three configurations, with the project's checks passing on the 1.0 top and on the ECO'd top. `signoff run --release` on that build gave SIGNOFF PASS for all three. Commits after e333632 add records, documents and the DRC seed targets, which the build does not use. Paths through the SRAMs and the SRAMs' power rest on the macro's typical-only view with a 10% derate, so those figures are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 30 ps uncertainty, partition | 0 ps | +27.8 ps | release run, partition sign-off |
| setup, top (1.0 and ECO'd) | 0 ps | +10.2 and +10.2 ps | release run, top sign-offs |
| hold, FF, 8 ps uncertainty, partition | 0 ps, repaired to +6 ps | +7.6 ps | release run, partition sign-off |
| hold, top (1.0 and ECO'd) | 0 ps | +12.6 and +12.6 ps | release run, top sign-offs |
| flat timing, one partition netlist in all eight places, ECO'd top | 0 ps | setup +18.9 ps (SS), hold +6.8 ps (FF), both modes; +18.8 and +6.6 ps on the 1.0 top | release run, `make checks-eco` |
| partition pins against the second budget set, every instance, ECO'd top | 0 ps | every port group met, worst setup +10.3 ps (`scan_out`, partition 7, shift), worst hold +12.9 ps (`ring_out`, partition 2) | release run, `make checks-eco` |
| ECO: cells added, moved, removed, resized | at most 49, 0, 0, 0 (goals) | 49, 0, 0, 0 | release run, ECO sign-off `frozen` |
| ECO: nets routed again | at most 400 (goal) | 212 | release run, ECO sign-off `frozen` |
| ECO: ports, placement, pins, pin order, outline, clock tree of the released top | unchanged (`[frozen]`) | unchanged, two new registers on one clock leaf | release run, ECO sign-off `frozen` |
| die area, partition and top | 5,154 and 87,900 um2 | 5,153.2 and 87,899 um2 | release run (goals) |
| SLVT share, partition and ECO'd top | 35% | 2.9% and 14.1% (14.2% on the 1.0 top) | release run, `make checks`, `make checks-eco` |
| static IR drop, partition | 0.5% | 0.347% | release run, partition sign-off |
| static IR drop, top, and both levels | 2.0%, 2.5% in all | 1.693% with each partition at its 38.16 mW, 2.04% in all (estimate) | release run, top sign-offs |
| power, TT | none | 38.16 mW partition, 329.32 mW top, 329.34 mW ECO'd top (estimates) | release run |
| DRC | no violation | none on 52 of the partition's 66 windows and on 391 of the top's 900, over seven and five draws of the release layouts; none on 391 of the ECO'd top's 900 over five draws | release runs and seed runs (`runs/drc_windows.rst`) |
| partition utilization at the start of placement, aspect ratio | 54%, 2:1 | 53.8%, 101.52 by 50.76 um | floorplan check in CI |
| channels between partitions | 12 um | 4.536 um | top floorplan check |
| transmit and receive throughput | 767.25 bits/cycle | 767.25 each way | bench `workload`, release run at every level |
| transmit latency, fabric to PHY | 8 cycles | 8 | bench `latency`, release run |
| receive latency, last PHY to fabric | 9 cycles | 8 | bench `latency`, release run |
| aligner start after the last marker detect | 3 cycles, min and max | 3 and 3 | bench `workload` (goals), inferred at the fabric port |
| merge path, partition output register to fabric output register | one cycle, no exception | one cycle, timed without exception | release run, sign-off runs and flat timing |
| cells, all levels | about 130,000 | 129,758 placed by the sign-off command's count (eight partitions of 11,661 and the 1.0 top's 36,470; 36,519 in the ECO'd top), 83,704 synthesized | release run, sign-off `placement` and `levels` |
| scan shift through every chain | every chain | every chain shifts its length, at the 1.0 top and the ECO'd top | release run, `make checks-scan-*` |
| control outputs known after reset, four-state | none unknown | none unknown at every level | release run, `make checks-four-state-*` |
| clock balance, partitions and SRAMs against their registers | 30 ps | partitions within 24.8 ps of the strip, SRAM pins within 8.0 ps | release run, `make checks-clocks-*` |
| line and branch coverage, mutants | 90%, 85% | 100%/100%, 96.7% (partition); 99.76%/98.21%, 96.7% (ECO'd top) | release run |

## Status

The RTL of release 1.0 is frozen at commit a4b8271 and stays as it is. Release 1.1 changes it only through `eco/rtl.patch`, whose bench phases in `eco/tb.patch` fail on the 1.0 RTL and pass on the patched RTL (`runs/eco_status_bench.rst`).

Closed:

- All three configurations are signed off: `make signoff` from a clean checkout of commit e333632 gave SIGNOFF PASS for the partition (28 checks), the 1.0 top (29) and the ECO'd top (30), and every check of the project's own passed on both tops (`runs/release.rst`). `signoff run --release` gave SIGNOFF PASS for all three on the same build.
- The functional ECO is a scripted stage on the released top's routed database (`make sru_top-eco-status`, `runs/sru_top_eco.rst`): 49 new cells beside the logic that they join, no cell of the released layout moved or removed, the partitions, pins and outline untouched, and the touched nets routed again incrementally. Its own sign-off configuration holds the released layout frozen and bounds the ECO's figures by goals.
- The refused-mask bits were reviewed by a reviewer with no part in them, and every finding (M1 to M16) is fixed in the documents or listed with its reason (Design review).
- The surviving mutants of release 1.0 were given tests where a port can show them, and the rest are listed as changing nothing that a port shows (`runs/mutants.rst`). The partition's score moves between 100% and 96.7% because the sign-off command's proof of one equivalent mutant runs out of time on a loaded machine, as in this release run.
- The top's repair against the budget views was traced to its cause (`runs/sru_top_budget_repair.rst`).
- The V7.M7.EN.1 defect of the PHY band is fixed at its cause, the row cut beside the band (`runs/sru_top_closure.rst`). The project's via script was withdrawn, because the sign-off command's DRC makes that check.
- The protocol rules P1 to P6 are in the specification, the interface and the RTL, and every row of the rules review (Q1 to Q14) but the document change Q12 has a bench run that passes (Design review).
- Both Murphi models pass with the rules as built, and every rule's removal fails but two (`doc/protocol_model.rst`, Results).
- Flat timing with the partition's netlist and parasitics in all eight places passes in both modes at both corners on the 1.0 top and on the ECO'd top, and every partition pin of every instance meets the second budget set.
- `make handoff` writes the ECO'd top's views as the top of the hand-off (`doc/integration.rst`, Release 1.1).
- CI (`make ci`, through `.ci/run`) passed from a clean clone of commit 53cf8ac with an empty HOME in 920 s, with the function checks of the ECO'd top beside those of both levels.

Open:

- The sign-off command's DRC never draws the 14 partition windows that lie wholly over the SRAMs, whatever the seed, and 509 of the top's 900 windows were not drawn in the time taken (`runs/drc_windows.rst`).
- The aligner's start is measured by the bench at the fabric port, inferred from the Interface stages, since sign-off refuses a bench that probes inside the design.
- Two model cases, for the overrun check and the dropped error row, find no error because no read passes the skew buffer under the rules; they stay as listed misses.
- The partition's hold keeps 1.6 ps over its repair target of 6 ps.
- The layout's timer refuses the partition's parasitics on bracketed instance names, so flat timing runs in the stand-alone timer.
- On the ring and the scan chains between neighbouring partitions, the second set's budgets of the two ends of one path add up to less than the period, so those links rest on the top's timing and flat timing as well as on the budgets at their pins (Specification, Cross-boundary paths).
- The top's repair against the budget views costs SLVT cells and area that the real views do not need (`runs/sru_top_budget_repair.rst`); its recovery is the next job.
- Of the ECO'd top's 7,903 hold cells (579.6 um2), sign-off needs 2,693 (202.1 um2). No reading of the hold trace needs 4,357 (321.6 um2), among them all 2,722 on the `phy_tx` paths, 2,476 of which the global route stage's repair inserted, and the scan links that do need them need them for the derated skew between clock leaves (`runs/sru_top_hold_trace.rst`).
- Flat timing in `shift` reads the platform's register libraries, with which the registers behind clock gates get no rising clock edge while `scan_en` is held on, as the hold trace's first `shift` reading showed. Whether that hides paths from flat timing's `shift` figures was not examined. The hold trace reads sign-off's copies of those libraries.
- The ECO's two new registers are on no scan chain, and `ID` does not tell release 1.1 from 1.0 (Design review, M12).
- M8 of the review, a `TX_MASK` write in flight at a ring reset, has no bench phase.

## Release notes

### 1.1, commit e333632

- `STATUS` bit 2 reports that the transmitter refused the last combined mask of a reporting sample, and bit 3 that the core's copy of `TX_MASK` alone held fewer than `MIN_ACTIVE` modules (Interface, Masks). Nothing changes at the block's pins.
- The change is a functional ECO on the routed top of release 1.0, with the 1.0 RTL, constraints and layout scripts unchanged: `eco/` holds the RTL and bench patches, `scripts/eco_cones.py` lists the changed registers' cones, and `flow/sru_top/eco_function.tcl` places and routes them in the released database. `signoff/sru_top_eco.toml` signs it off with the top's limits, a `[frozen]` table and goals.
- `make signoff` builds release 1.0 and then the ECO, and signs off all three configurations; `make handoff` hands off the ECO'd top. `make ci` runs the ECO's function checks too.
- The bench gained phases for the surviving mutants of release 1.0 and for the refused-mask bits; the project's V7 enclosure script was withdrawn; runs/ gained the trace of the top's repair against the budget views, the DRC seed runs and the mutant record.
- Released scripts changed: none of the layout or constraints. `scripts/load_design.tcl` takes a database and extra views for the repair trace, and the simulation command of the checks caps its build threads.

### 1.0, commit 8db3b64

- Eight `sru_module` partitions under `sru_top` in ASAP7 at 1.0625 GHz, with the protocol rules P1 to P6 in the RTL (freeze a4b8271), signed off at both levels by `make signoff` from a clean checkout (`runs/release.rst`).
- The partition's constraints are the second budget set, derived from flat timing (Specification, Cross-boundary paths), and one partition layout meets them in all eight positions. The top's layout flow holds its side of each port to that set through budget views of the partition.
- Hand-off: `make handoff` writes both levels' GDS, netlists and SPEF at SS, TT and FF, the partition's LEF and Liberty at SS, TT and FF, the partition's constraints under both budget sets, the top's constraints, the per-pin slack against both sets and flat timing's slack at every partition pin. Integration notes: `doc/integration.rst`.
- Known limits: the SRAM macro's typical-only view makes every figure through the SRAMs, and the power and IR drop, estimates; the sign-off command's DRC draws a subset of windows; the open items under Status stand.

## Building and testing

The test command is `make ci`. It runs, for the partition and the top, the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, the reference model's unit tests, the partition's flow through placement with the equivalence check of its netlist against the RTL, `signoff run --early` on the placed partition and on the top's synthesized netlist, and the floorplan checks with the bad inputs on which they must fail.

Other targets:

| target | what it does |
|---|---|
| `make model` | the two Murphi models of the link protocol (needs the Debian package `rumur`; outside CI) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, and the project's own checks |
| `make checks-bench-old-rtl` | the bench on the RTL of release 1.0, where the runs with the phases of `STATUS` bits 2 and 3 must fail, and on `rtl/`, where every run must pass (part of `make checks`) |
| `make checks-release-equivalence PREVIOUS_NETLIST_sru_top=FILE` | the equivalence of the top's final netlist with the previous release's, in function mode (`runs/sru_top_equivalence.rst`) |
| `make drc-seeds-sru_module drc-seeds-sru_top` | the sign-off command's DRC on further window draws, each seed in a folder of its own |
| `make trace` | the trace of the top's repair against the budget views (`runs/sru_top_budget_repair.rst`) |
| `make -j3 FLOW_CORES=1 trace-hold` | the trace of the top's hold cells to the paths and checks they serve, for any build of the top (`runs/sru_top_hold_trace.rst`) |
| `make checks` | the project's own checks on the final views (SLVT share, clock balance, scan shift, four-state reset, flat timing, the partition pins against the budget set in force, the generated partition constraints) |
| `make budgets-derive budgets-sdc` | the second port budget set from flat timing, and the partition's constraints of every set from its template and budget file |
| `make integration-figures` | the tables of the integration notes, from the views and the runs that made them |
| `make handoff` | the hand-off views of both levels (GDS, the partition's LEF and Liberty at SS, TT and FF, netlists, SPEF, the top's SDC and the partition's under both budget sets, the slack at every partition pin against each set, the integration figures) into `build/handoff` |

`make signoff` builds both levels to GDS from the committed files, runs the sign-off command on the partition and the top, and then `make checks`; `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. It was run as one command from a clean clone of commit e333632 (`runs/release.rst`). In a working checkout each stage runs again only when the content of its inputs changes.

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
