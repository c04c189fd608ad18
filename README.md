# Vulpecula-SRU

The striping and reassembly unit (SRU) joins the fabric of an I/O die to one die-to-die port. It takes up to three 256-bit flits a cycle from the fabric, stripes them in rotation over the active PHY modules at 128 bits a module and cycle, and on the way back deskews the modules, checks each flit's CRC and returns the flits in their original order. It runs at 1.0625 GHz in ASAP7. The top level, `sru_top`, holds a row of `NUM_MODULES` = 8 hardened partitions, `sru_module`, each with four `fakeregfile_128x64` SRAMs, under a strip of dispatch, row scheduling, alignment, merge and control-ring logic.

![Routed top level with its eight partitions](runs/sru_top_routed.png)

## Targets and results

The RTL of this commit adds the protocol rules P1 to P6 (Specification, Protocol rules) and is frozen at commit a4b8271. The partition `sru_module` built from it gives SIGNOFF PASS (`signoff run`, 28 checks, fourth run at commit eda977b and fifth run at commit 11d96fe on the final testbench, `runs/sru_module_signoff.rst`). The top `sru_top` built from it is not signed off: its whole run at the same commit passed 28 checks and failed `levels`, because the testbench changed during the runs, and that run took no power from the partitions. After the partition's fifth run, a run of the top's `power`, `ir` and `levels` checks alone passed all three (`runs/sru_top_signoff.rst`, eighth run), but no whole run of the top has followed it. The figures below name the run that made them. Paths through the SRAMs and the SRAMs' power rest on the macro's typical-only view with a 10% derate, so those figures are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 30 ps uncertainty, partition | 0 ps | +30.7 ps | partition sign-off, fourth and fifth runs |
| setup, top | 0 ps | +48.2 ps | top sign-off, eighth run (not signed off) |
| hold, FF, 8 ps uncertainty, partition | 0 ps, repaired to +6 ps | +8.6 ps | partition sign-off, fourth run |
| hold, top | 0 ps | +9.5 ps | top sign-off, eighth run |
| flat timing, one partition netlist in all eight places | 0 ps | setup +38.2 ps (SS), hold +5.2 ps (FF), both modes | `make checks` on the views of both runs (`runs/sru_top_flat_timing.rst`) |
| partition pins against the port budgets, every instance | 0 ps | second set misses in 13 port groups, worst -67.3 ps; first set worst -150.6 ps | `make checks-budgets-v2`, `checks-budgets-v1` (`runs/sru_module_budgets.rst`), pending |
| die area, partition and top | 5,154 and 87,900 um2 | 5,153.2 and 87,899 um2 | both sign-off runs (goals) |
| SLVT share, partition and top | 35% | 1.9% and 6.9% | `make checks-slvt-*` on the final netlists |
| static IR drop, partition | 0.5% | 0.351% | partition sign-off, fourth run |
| static IR drop, top, and both levels | 2.0%, 2.5% in all | 1.680% with each partition at the 37.93 mW of its run, 2.03% in all (estimate) | `signoff run --only power,ir,levels` on the eighth run's layout after the partition's fifth run |
| partition utilization at the start of placement, aspect ratio | 54%, 2:1 | 53.8%, 101.52 by 50.76 um | floorplan check in CI |
| channels between partitions | 12 um | 4.536 um | top floorplan check |
| transmit and receive throughput | 767.25 bits/cycle | 767.25 each way | bench `workload`, both sign-off runs |
| transmit latency, fabric to PHY | 8 cycles | 8 | bench `latency` |
| receive latency, last PHY to fabric | 9 cycles | 8 | bench `latency` |
| aligner start after the last marker detect | 3 cycles, min and max | 3 and 3 | bench `workload` at both levels (goals), inferred at the fabric port |
| merge path, partition output register to fabric output register | one cycle, no exception | one cycle, timed without exception | both sign-off runs and flat timing |
| cells, all levels | about 130,000 | 127,320 instances in flat timing (8 x 11,882 in the partitions) | `make checks` |
| scan shift through every chain | every chain | 5 partition chains and 10 top chains shift their lengths | `make checks-scan-*` |
| control outputs known after reset, four-state | none unknown | none unknown in 300 cycles at both levels | `make checks-four-state-*` |
| clock balance, partitions and SRAMs against their registers | 30 ps | partitions within 27.0 ps of the strip, SRAM pins within 12.3 ps | `make checks-clocks-*` |
| V7 cuts enclosed by M7 in the top's routed layout | every cut | every cut of 3,075 vias | `make checks-via-enclosure-sru_top` |

## Status

The RTL was reopened after the freeze at commit f2186c5, because testbench runs with a far end and the protocol models' counterexamples failed on it (`runs/bench_far_end.rst`, Protocol model, Findings and rules). The new freeze is commit a4b8271. Each RTL commit since f2186c5 names the run or review finding that calls for it.

Closed:

- The partition `sru_module` with the protocol rules is signed off: SIGNOFF PASS with 28 checks, its DRC on 36 of its 66 windows (`runs/sru_module_signoff.rst`, fourth and fifth runs).
- The protocol rules P1 to P6 are in the specification, the interface and the RTL, and the review of the changed documents (Q1 to Q14) is in Design review, with the RTL changed for Q1, Q2, Q4 and Q14.
- The testbench has a far end, a model of a second die written from Interface, since sign-off takes the design only once in a bench. Its twelve runs pass at both levels and every one fails on the RTL of commit 7d23624 (`runs/bench_far_end.rst`). Mutants and coverage (lines and branches 99.8% and 98.2% at the top, 100% in the partition) pass at both levels.
- Both Murphi models pass with the rules as built, and every rule's removal fails but two (`doc/protocol_model.rst`, Results).
- The V7.M7.EN.1 defect of the PHY band is fixed at its cause (whole band rows, so the grid lays no narrow M7 stub) and the project's via check passes on the routed top (`runs/sru_top_closure.rst`).
- The clock balance passes at both levels: each SRAM clock pin has its own leaf balanced with the registers that exchange data with it, and the top's tree takes each partition's insertion delay from its views at both corners (`runs/sru_top_closure.rst`, `runs/sru_top_flat_timing.rst`).
- Flat timing with the partition's netlist and parasitics in all eight places passes in both modes at both corners on the final views.
- Both budget sets are committed, the second derived from flat timing by a script, and the per-pin slack against each set at every instance is tabled and copied into the hand-off (`runs/sru_module_budgets.rst`).
- CI (`make ci`) passed from a clean clone of commit 04322f4 with an empty HOME in 17 minutes.

Open:

- The top is not signed off on this layout (`runs/sru_top_signoff.rst`, eighth run): its whole run failed `levels`, which passes alone since the partition's fifth run, together with `power` and `ir`. A whole top run after a passing partition run on the same inputs is next; `make signoff` from a clean checkout does both in order.
- The second budget set, derived from flat timing of the layouts before the protocol rules, misses in 13 port groups on the final layouts, worst -67.3 ps at the alignment report (`signoff/pending`). Deriving it again from the final flat timing and closing the partition against it is open. Flat timing itself passes.
- The aligner's start is measured by the bench at the fabric port, inferred from the Interface stages, since sign-off refuses a bench that probes inside the design. Its per-partition form rests on the aligner's RTL assertion, which sign-off's bench builds leave out.
- Most rows Q3 and Q5 to Q14 of the rules review have no bench run yet, and Q1's case (a far module outside the mask far late) is shown by no run (Design review).
- Two model cases, for the overrun check and the dropped error row, find no error because no read passes the skew buffer under the rules; they stay as listed misses.
- The partition's hold keeps 2.6 ps over its repair target of 6 ps, and the top's flat hold is +5.2 ps at a dispatch slot's scan input.
- `make signoff` was not run as one command from a clean checkout, and `signoff run --release` was not run.
- The layout's timer refuses the partition's parasitics on bracketed instance names, so flat timing runs in the stand-alone timer.
- On the ring and the scan chains between neighbouring partitions, the second set's budgets of the two ends of one path add up to less than the period, so those links rest on the top's timing and flat timing (Specification, Cross-boundary paths).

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

`make signoff` builds both levels to GDS from the committed files, runs the sign-off command on each, the partition first, and then `make checks`; `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. It was not run as one command from a clean checkout at this commit. The layouts of this commit were built by its targets in a working checkout, where each stage runs again when the content of its inputs changes, and judged by whole `signoff run` commands with `--record` (`runs/rules_closure.rst`).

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
