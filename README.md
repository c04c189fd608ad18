# Vulpecula-SRU

The striping and reassembly unit (SRU) joins the fabric of an I/O die to one die-to-die port. It takes up to three 256-bit flits a cycle from the fabric, stripes them in rotation over the active PHY modules at 128 bits a module and cycle, and on the way back deskews the modules, checks each flit's CRC and returns the flits in their original order. It runs at 1.0625 GHz in ASAP7. The top level, `sru_top`, holds a row of `NUM_MODULES` = 8 hardened partitions, `sru_module`, each with four `fakeregfile_128x64` SRAMs, under a strip of dispatch, row scheduling, alignment, merge and control-ring logic.

![Routed top level with its eight partitions](runs/sru_top_routed.png)

## Targets and results

Figures are from commit 5795cba for the partition and from the top's route and ECO at commit 0623288, and name the run that made them. Paths through the SRAMs and the SRAMs' power rest on the macro's typical-only view with a 10% derate, so those figures are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 30 ps uncertainty, partition | 0 ps | +56.7 ps | partition sign-off, commit 5795cba (`runs/sru_module_signoff.rst`) |
| setup, top | 0 ps | +5.1 ps by the flow's own timing on extracted wires; sign-off pending | top route and ECO (`runs/sru_top_route.rst`) |
| hold, FF, 8 ps uncertainty, partition | 0 ps | +9.3 ps | partition sign-off, commit 5795cba (`runs/sru_module_signoff.rst`) |
| hold, top | 0 ps | +10.9 ps by the flow's own timing; sign-off pending | top route and ECO (`runs/sru_top_route.rst`) |
| flat timing, one partition netlist in all eight places | 0 ps | not run on the final views | open |
| SLVT share, partition and top | 35% | 1.7% and 5.8% | `make checks-slvt-sru_module checks-slvt-sru_top` on the final netlists |
| static IR drop, partition and top | 0.5% and 2.0% (2.5% in all) | 0.428% (sign-off) and 0.89% (floorplan grid, estimate) | partition sign-off; top floorplan IR run (`runs/sru_top_floorplan.rst`) |
| transmit throughput | 767.25 bits/cycle | 767.25 | bench `workload` |
| receive throughput | 767.25 bits/cycle | 767.25 | bench `workload` |
| transmit latency, fabric to PHY | 8 cycles | 8 | bench `latency` |
| receive latency, last PHY to fabric | 9 cycles | 8 | bench `latency` |
| aligner start at every partition after the last marker detect | 3 cycles | 3, by an RTL assertion that never fired | gate-level runs of the partition sign-off, where the top runs as RTL |
| merge path, partition output register to fabric output register | one cycle, no exception | one cycle, timed without exception | partition sign-off, commit 5795cba (`runs/sru_module_signoff.rst`), top route (`runs/sru_top_route.rst`) |
| cells, all levels | about 130,000 | 125,133 placed (8 x 11,587 in the partitions, 32,437 of the top) | final netlists of both levels |

## Status

The RTL is frozen at commit f2186c5. After it, an RTL change needs a reason from a report, a review or a failing test.

Closed:

- The partition `sru_module` is signed off: `signoff run signoff/sru_module.toml` gave SIGNOFF PASS with all 27 applicable checks at commit 5795cba, in both modes and at every corner (`runs/sru_module_signoff.rst`).
- The testbench's eleven runs, coverage (lines and branches 98.7% and 97.6% at the top, 100% in the partition) and mutants pass at both levels, in CI.
- Both Murphi models pass (`make model`, `doc/protocol_model.rst`), and the reference model derives the credit pool (27) and the staging depth (4) (`doc/credit_pool.rst`).
- The first review's serious findings R1 to R10 and the second review's cases are covered as `doc/design_review.rst` records.

Open:

- The top `sru_top` is routed and has GDS after a scripted ECO (setup +5.1 ps and hold +10.9 ps by the flow's own timing, `runs/sru_top_route.rst`). Its whole sign-off run had not finished at this commit, so the top is not signed off, and its verdict and pending rows are not recorded yet.
- Flat timing across both levels with the partition in all eight places, and with it review finding R11, has not been run on the final views (`scripts/flat_timing.tcl`, `make checks`).
- The protocol models found six rules that the RTL does not implement yet (P1 to P6 in `doc/specification.rst`, Open findings), among them a marker bit that reports the far receiver's alignment and a sequence check in alignment. Two of them need new partition ports.
- The partition's port budgets have their first version only (`signoff/budgets/sru_module_v1.toml`). The rebudget from flat timing, and with it the second version, is not done.
- The design totals 125,133 placed cells at eight modules against the planned 130,000, and eight is the most that the architecture allows.

## Building and testing

The test command is `make ci`. It runs, at both levels, the sign-off command's `lock`, `design`, `bench` and `mutants` checks, the reference model's unit tests, the partition's flow through placement with the equivalence check of its netlist against the RTL, `signoff run --early` on the placed partition and on the top's synthesized netlist, and the floorplan checks with the bad inputs on which they must fail.

Other targets:

| target | what it does |
|---|---|
| `make model` | the two Murphi models of the link protocol (needs the Debian package `rumur`; outside CI) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, and the project's own checks |
| `make checks` | the project's own checks on the final views (SLVT share, clock balance, scan shift, four-state reset, flat timing) |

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
