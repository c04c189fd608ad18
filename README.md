# Vulpecula-SRU

The striping and reassembly unit (SRU) joins the fabric of an I/O die to one die-to-die port. It takes up to three 256-bit flits a cycle from the fabric, stripes them in rotation over the active PHY modules at 128 bits a module and cycle, and on the way back deskews the modules, checks each flit's CRC and returns the flits in their original order. It runs at 1.0625 GHz in ASAP7. The top level, `sru_top`, holds a row of `NUM_MODULES` = 8 hardened partitions, `sru_module`, each with four `fakeregfile_128x64` SRAMs, under a strip of dispatch, row scheduling, alignment, merge and control-ring logic.

![Routed top level with its eight partitions](runs/sru_top_routed.png)

## Targets and results

The RTL adds the protocol rules P1 to P6 (Specification, Protocol rules) and is frozen at commit a4b8271. Release 1.0 is commit 8db3b64. The figures below come from its release run: `make signoff` as one command in a clean clone of commit 8db3b64 with an empty build folder, 3,197 s (`runs/release.rst`). Both levels gave SIGNOFF PASS there and the project's own checks all passed, `signoff/pending` is empty, and `signoff run --release` on that build gave SIGNOFF PASS at both levels (29 and 30 checks). Later commits change only records and documents. Paths through the SRAMs and the SRAMs' power rest on the macro's typical-only view with a 10% derate, so those figures are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 30 ps uncertainty, partition | 0 ps | +27.8 ps | release run, partition sign-off |
| setup, top | 0 ps | +10.2 ps | release run, top sign-off |
| hold, FF, 8 ps uncertainty, partition | 0 ps, repaired to +6 ps | +7.6 ps | release run, partition sign-off |
| hold, top | 0 ps | +12.6 ps | release run, top sign-off |
| flat timing, one partition netlist in all eight places | 0 ps | setup +18.8 ps (SS), hold +6.6 ps (FF), both modes | release run, `make checks` (`runs/release.rst`) |
| partition pins against the second budget set, every instance | 0 ps | all 24 port groups met, worst setup +10.3 ps (`scan_out`, partition 7, shift), worst hold +12.9 ps (`ring_out`, partition 2) | release run, `make checks-budgets-v2` (`runs/sru_module_budgets.rst`) |
| die area, partition and top | 5,154 and 87,900 um2 | 5,153.2 and 87,899 um2 | release run (goals) |
| SLVT share, partition and top | 35% | 2.9% and 14.2% | release run, `make checks` |
| static IR drop, partition | 0.5% | 0.347% | release run, partition sign-off |
| static IR drop, top, and both levels | 2.0%, 2.5% in all | 1.693% with each partition at its 38.16 mW, 2.04% in all (estimate) | release run, top sign-off |
| power, TT | none | 38.16 mW partition, 329.32 mW top (estimates) | release run |
| DRC | no violation | none on 36 of 66 windows (partition) and 180 of 900 (top) | release run |
| partition utilization at the start of placement, aspect ratio | 54%, 2:1 | 53.8%, 101.52 by 50.76 um | floorplan check in CI |
| channels between partitions | 12 um | 4.536 um | top floorplan check |
| transmit and receive throughput | 767.25 bits/cycle | 767.25 each way | bench `workload`, release run at both levels |
| transmit latency, fabric to PHY | 8 cycles | 8 | bench `latency`, release run |
| receive latency, last PHY to fabric | 9 cycles | 8 | bench `latency`, release run |
| aligner start after the last marker detect | 3 cycles, min and max | 3 and 3 | bench `workload` at both levels (goals), inferred at the fabric port |
| merge path, partition output register to fabric output register | one cycle, no exception | one cycle, timed without exception | release run, both sign-off runs and flat timing |
| cells, all levels | about 130,000 | 129,758 placed by the sign-off command's count (eight partitions of 11,661 and the top's 36,470), 83,704 synthesized | release run, sign-off `placement` and `levels` |
| scan shift through every chain | every chain | every chain shifts its length | release run, `make checks-scan-*` |
| control outputs known after reset, four-state | none unknown | none unknown at both levels | release run, `make checks-four-state-*` |
| clock balance, partitions and SRAMs against their registers | 30 ps | partitions within 24.8 ps of the strip, SRAM pins within 8.0 ps | release run, `make checks-clocks-*` |
| line and branch coverage, mutants | 90%, 85% | 100%/100%, 100% (partition); 99.76%/98.20%, 90% (top) | release run |

## Status

The RTL was reopened after the freeze at commit f2186c5, because testbench runs with a far end and the protocol models' counterexamples failed on it (`runs/bench_far_end.rst`, Protocol model, Findings and rules). The new freeze is commit a4b8271. Each RTL commit since f2186c5 names the run or review finding that calls for it. The bench gained phases for the rules review after the freeze (commits 6da3927 to 28b597d), without a change to the RTL.

Closed:

- Both levels are signed off: `make signoff` from a clean checkout of commit 8db3b64 gave SIGNOFF PASS for the partition (28 checks) and the top (29 checks), with DRC on 36 of 66 and 180 of 900 windows, and every check of the project's own passed (`runs/release.rst`). `signoff run --release` gave SIGNOFF PASS at both levels on the same build.
- The protocol rules P1 to P6 are in the specification, the interface and the RTL, and every row of the rules review (Q1 to Q14) but the document change Q12 has a bench run that passes in the release run (Design review).
- The testbench has a far end, a model of a second die written from Interface, since sign-off takes the design only once in a bench. Its twelve runs pass at both levels (`runs/bench_far_end.rst`, `runs/release.rst`).
- Both Murphi models pass with the rules as built, and every rule's removal fails but two (`doc/protocol_model.rst`, Results).
- The V7.M7.EN.1 defect of the PHY band is fixed at its cause and the project's via check passes on the routed top (`runs/sru_top_closure.rst`).
- The clock balance passes at both levels and both corners (`runs/release.rst`).
- Flat timing with the partition's netlist and parasitics in all eight places passes in both modes at both corners on the final views.
- Both budget sets are committed, the second derived again from flat timing of the layouts of the rules by a script, and the per-pin slack against each set at every instance is tabled (`runs/sru_module_budgets.rst`). Every pin of every instance meets the second set, the set in force: the top's layout flow reads views of the partition whose pins stand for the budgets (Specification, Cross-boundary paths).
- `make handoff` wrote every hand-off view from the release run's build, and the integration notes carry that run's figures (`doc/integration.rst`).
- CI (`make ci`) passed from a clean clone of commit e68d086 with an empty HOME in 723 s.

Open:

- The aligner's start is measured by the bench at the fabric port, inferred from the Interface stages, since sign-off refuses a bench that probes inside the design. Its per-partition form rests on the aligner's RTL assertion, which sign-off's bench builds leave out.
- Two model cases, for the overrun check and the dropped error row, find no error because no read passes the skew buffer under the rules; they stay as listed misses.
- The partition's hold keeps 1.6 ps over its repair target of 6 ps.
- The layout's timer refuses the partition's parasitics on bracketed instance names, so flat timing runs in the stand-alone timer.
- On the ring and the scan chains between neighbouring partitions, the second set's budgets of the two ends of one path add up to less than the period, so those links rest on the top's timing and flat timing as well as on the budgets at their pins (Specification, Cross-boundary paths). The budget views leave the ring's pins as they are.
- The top's repair against the budget views raised its SLVT share from 8.2% to 14.2% and its cell area by 3.2%, and flat timing's setup slack fell from +26.8 to +18.8 ps on a path inside the strip, whose cause was not traced.

## Release notes

### 1.0, commit 8db3b64

- Eight `sru_module` partitions under `sru_top` in ASAP7 at 1.0625 GHz, with the protocol rules P1 to P6 in the RTL (freeze a4b8271), signed off at both levels by `make signoff` from a clean checkout (`runs/release.rst`).
- The partition's constraints are the second budget set, derived from flat timing (Specification, Cross-boundary paths), and one partition layout meets them in all eight positions. The top's layout flow holds its side of each port to that set through budget views of the partition.
- Hand-off: `make handoff` writes both levels' GDS, netlists and SPEF at SS, TT and FF, the partition's LEF and Liberty at SS, TT and FF, the partition's constraints under both budget sets, the top's constraints, the per-pin slack against both sets and flat timing's slack at every partition pin. Integration notes: `doc/integration.rst`.
- Known limits: the SRAM macro's typical-only view makes every figure through the SRAMs, and the power and IR drop, estimates; the sign-off command's DRC draws a subset of windows; the open items under Status stand.

## Building and testing

The test command is `make ci`. It runs, at both levels, the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks, the reference model's unit tests, the partition's flow through placement with the equivalence check of its netlist against the RTL, `signoff run --early` on the placed partition and on the top's synthesized netlist, and the floorplan checks with the bad inputs on which they must fail.

Other targets:

| target | what it does |
|---|---|
| `make model` | the two Murphi models of the link protocol (needs the Debian package `rumur`; outside CI) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, and the project's own checks |
| `make checks` | the project's own checks on the final views (SLVT share, clock balance, scan shift, four-state reset, flat timing, the partition pins against the budget set in force, the generated partition constraints) |
| `make budgets-derive budgets-sdc` | the second port budget set from flat timing, and the partition's constraints of every set from its template and budget file |
| `make integration-figures` | the tables of the integration notes, from the views and the runs that made them |
| `make handoff` | the hand-off views of both levels (GDS, the partition's LEF and Liberty at SS, TT and FF, netlists, SPEF, the top's SDC and the partition's under both budget sets, the slack at every partition pin against each set, the integration figures) into `build/handoff` |

`make signoff` builds both levels to GDS from the committed files, runs the sign-off command on each, the partition first, and then `make checks`; `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. It was run as one command from a clean clone of commit 8db3b64 (`runs/release.rst`). In a working checkout each stage runs again only when the content of its inputs changes.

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
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration of each level, the specification's locked limits and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, layout pictures |
| `tests/cases/` | bad inputs on which the project's checks must fail |
