# Vulpecula-SRU

The striping and reassembly unit (SRU) joins the fabric of an I/O die to one die-to-die port. It takes up to three 256-bit flits a cycle from the fabric, stripes them in rotation over the active PHY modules at 128 bits a module and cycle, and on the way back deskews the modules, checks each flit's CRC and returns the flits in their original order. It runs at 1.0625 GHz in ASAP7. The top level, `sru_top`, holds a row of `NUM_MODULES` = 8 hardened partitions, `sru_module`, each with four `fakeregfile_128x64` SRAMs, under a strip of dispatch, row scheduling, alignment, merge and control-ring logic.

![Routed top level with its eight partitions](runs/sru_top_routed.png)

## Targets and results

Both levels are signed off: `signoff run` gave SIGNOFF PASS on the partition `sru_module` (27 checks, layout of commit 1c30765) and on the top `sru_top` (29 checks, layout of commit 0696b08, run at commit 6c13b36), in both modes and at every corner. The partition's second port budget set has since been derived again from flat timing, and the signed-off partition layout, which was closed against the earlier second set, misses the new one (Open, below). The figures below come from those runs and from the project's own checks on the same views (`make checks`), and name the run that made them. Paths through the SRAMs and the SRAMs' power rest on the macro's typical-only view with a 10% derate, so those figures are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup, SS 0.63 V 100 C, 30 ps uncertainty, partition | 0 ps | +61.1 ps | partition sign-off, third run (`runs/sru_module_signoff.rst`) |
| setup, top | 0 ps | +40.5 ps | top sign-off, sixth run (`runs/sru_top_signoff.rst`) |
| hold, FF, 8 ps uncertainty, partition | 0 ps | +11.1 ps | partition sign-off, third run |
| hold, top | 0 ps | +9.7 ps | top sign-off, sixth run |
| flat timing, one partition netlist in all eight places | 0 ps | setup +33.9 ps (SS), hold +10.7 ps (FF), both modes; worst partition port +68.7 ps setup, +15.9 ps hold | `make checks-flat-*` on the signed-off views (`runs/sru_top_flat_timing.rst`) |
| partition pins against the port budgets, every instance | 0 ps | second set at least +30.0 ps setup and hold, both modes; the first set misses seven port groups by up to 97.1 ps | `make checks-budgets-v1 checks-budgets-v2` on the signed-off views (`runs/sru_module_budgets.rst`) |
| SLVT share, partition and top | 35% | 2.0% and 6.0% | `make checks-slvt-sru_module checks-slvt-sru_top` on the final netlists |
| static IR drop, partition and top | 0.5% and 2.0% (2.5% in all) | 0.479% and 1.654%, 2.13% in all | both sign-off runs (Design review, R10) |
| partition utilization at the start of placement, aspect ratio | 54%, 2:1 | 53.5%, 101.52 by 50.76 um | floorplan check in CI |
| channels between partitions | 12 um | 4.536 um | top floorplan check |
| transmit throughput | 767.25 bits/cycle | 767.25 | bench `workload`, both sign-off runs |
| receive throughput | 767.25 bits/cycle | 767.25 | bench `workload` |
| transmit latency, fabric to PHY | 8 cycles | 8 | bench `latency` |
| receive latency, last PHY to fabric | 9 cycles | 8 | bench `latency` |
| aligner start at every partition after the last marker detect | 3 cycles | 3, by an RTL assertion that never fired | gate-level runs of the partition sign-off, where the top runs as RTL |
| merge path, partition output register to fabric output register | one cycle, no exception | one cycle, timed without exception | both sign-off runs and flat timing |
| cells, all levels | about 130,000 | about 125,000 placed (8 x 11,790 in the partitions, 31,005 of the top) | final netlists of both levels, `make checks-slvt-*` |
| scan shift through every chain | every chain | 5 partition chains and 10 top chains shift their lengths | `make checks-scan-sru_module checks-scan-sru_top` |
| control outputs known after reset, four-state | none unknown | none unknown in 300 cycles at both levels | `make checks-four-state-*-final` |
| clock balance, partitions and SRAMs against their registers | 30 ps | partitions within 11.6 ps of the strip; two SRAM write clocks 41.1 and 47.6 ps early | `make checks-clocks-*`, pending |

## Status

The RTL is frozen at commit f2186c5. After it, an RTL change needs a reason from a report, a review or a failing test. None was made.

Closed:

- The partition `sru_module` is signed off: SIGNOFF PASS with all 27 applicable checks on its layout with the second port budgets and the SRAM via fix (`runs/sru_module_signoff.rst`).
- The top `sru_top` is signed off: SIGNOFF PASS with all 29 applicable checks, on the layout with buffered PHY ports and balanced partition clocks, in 101 minutes (`runs/sru_top_signoff.rst`). Its DRC ran on 180 of the die's 900 windows, the command's own draw, and a DRC marker outside them is open (below).
- Flat timing across both levels with the partition's netlist and parasitics in all eight places passes in both modes at both corners, and the slack at every partition port of every instance is recorded (`runs/sru_top_flat_timing.rst`). This covers review finding R11.
- The partition's port budgets have both versions: the first from the floorplan and the second from flat timing of the signed-off views, each with the partition's constraints generated from it (`signoff/budgets/sru_module_v1.toml`, `sru_module_v2.toml`, Specification, Cross-boundary paths, `runs/sru_module_budgets.rst`).
- The scan shift through every chain, the four-state reset check and the SLVT shares pass at both levels on the final netlists.
- The testbench's eleven runs, coverage (lines and branches 98.7% and 97.6% at the top, 100% in the partition) and mutants pass at both levels, in CI.
- Both Murphi models pass (`make model`, `doc/protocol_model.rst`), and the reference model derives the credit pool (27) and the staging depth (4) (`doc/credit_pool.rst`).

Open:

- The signed-off layout has two M7 to M8 via arrays on 32 nm M7 stripes of the grid at the top of the PHY band, at (1.296, 7.280) and (443.536, 7.280) um, whose cuts lack the M7 enclosure of rule V7.M7.EN.1. The sign-off run's draw of DRC windows did not include them, and a trial layout's run with the same stripes found one marker (`runs/sru_top_signoff.rst`, seventh run, `signoff/pending`). The fix and a top run with another draw are open.
- The clock balance check misses on the transmit FIFO's SRAM write clocks, which arrive 41.1 and 47.6 ps ahead of the staging registers that feed them at the slow corner, against the check's bar of 30 ps (`signoff/pending`). Sign-off's timing passes those paths. A trial that clocked each SRAM pin at its own feeding registers passed the partition's check but left two partitions 32 to 38 ps early at the top, and was not landed.
- The protocol models found six rules that the RTL does not implement (P1 to P6 in `doc/specification.rst`, Open findings), among them a marker bit that reports the far receiver's alignment and a sequence check in alignment. Two of them need new partition ports.
- The design totals about 125,000 placed cells at eight modules against the planned 130,000, and eight is the most that the architecture allows.
- The layout's timer refuses the partition's parasitics on bracketed instance names, so flat timing runs in the stand-alone timer.
- The signed-off partition layout was closed against the earlier second budget set. Under the second set from flat timing, sign-off's timing of it reads -3.9 ps of setup at `tx_in_flit[143]` and -18.0 ps of hold at the PHY inputs (`signoff/pending`, `runs/sru_module_budgets.rst`). The next partition layout, which the new partition ports need too, is to be closed against it.
- On the ring and the scan chains between neighbouring partitions, the second set's budgets of the two ends of one path add up to less than the period, so those links rest on the top's timing and flat timing (Specification, Cross-boundary paths).

## Building and testing

The test command is `make ci`. It runs, at both levels, the sign-off command's `lock`, `design`, `bench` and `mutants` checks, the reference model's unit tests, the partition's flow through placement with the equivalence check of its netlist against the RTL, `signoff run --early` on the placed partition and on the top's synthesized netlist, and the floorplan checks with the bad inputs on which they must fail.

Other targets:

| target | what it does |
|---|---|
| `make model` | the two Murphi models of the link protocol (needs the Debian package `rumur`; outside CI) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, and the project's own checks |
| `make checks` | the project's own checks on the final views (SLVT share, clock balance, scan shift, four-state reset, flat timing, the partition pins against the budget set in force, the generated partition constraints) |
| `make budgets-derive budgets-sdc` | the second port budget set from flat timing, and the partition's constraints of every set from its template and budget file |
| `make integration-figures` | the tables of the integration notes, from the views and the runs that made them |
| `make handoff` | the hand-off views of both levels (GDS, the partition's LEF and Liberty at SS, TT and FF, netlists, SPEF, the top's SDC and the partition's under both budget sets, the slack at every partition pin against each set, the integration figures) into `build/handoff` |

`make signoff` builds both levels to GDS from the committed files, runs the sign-off command on each and then `make checks`. It was not run as one command from a clean checkout at this commit. The signed-off layouts were built by its targets in a working checkout, where each stage runs again when the content of its inputs changes, and the trial layout of the top's seventh sign-off run by the same steps from an empty build folder (`runs/sru_top_signoff.rst`). `make signoff` runs the sign-off command without `--record`, so its record check compares with `runs/signoff.csv`.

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
