Release run
===========

Release 1.4
-----------

Commit 02f5056 holds the RTL and bench of release 1.3 (commit 770e79c) with the layout flow that balances the clock on the wires that routing gives (Clock balance at the slow corner). It was built in a clean clone with an empty build folder and HOME, beside the locked files, so every run compared them. ``make signoff JOBS=8 SIGNOFF_ARGS=--record`` ran from 18:32 with the flow at its default of 4 threads: it built the partition and ran the sign-off command on it (ended 18:44), then built the top and started the top's sign-off run. The ``make`` processes were stopped at 19:01, once that run had written the top's netlist and parasitics, so that the project's checks would not wait behind it; stopping them ended the top's sign-off run as well. ``make -j6 checks`` then ran on the same build from 19:01 to 19:12, and the same sign-off command as ``make signoff`` gives, ``signoff run signoff/sru_top.toml -j 6 --out build/signoff/sru_top.release --record``, ran again on the same layout from 19:01 to 19:30. Its netlist is the same file as the stopped run's, and its parasitics differ only in the date line of their headers, so the checks read the same views. ``runs/signoff.csv`` is the file that the two complete sign-off runs wrote. ``make handoff BUDGET_RUNS=`` then ran in the same clone with the top's sign-off folder named (``SIGNOFF_sru_top``, ``NETLIST_sru_top`` and ``SPEF_sru_top_*``), reading the flat and partition timing tables of the checks; it wrote the hand-off views of release 1.4 and the integration figures that the integration notes carry, and its budget step gave every group of the second set met and the first set, kept for reference, missed as in earlier releases.

==============================  =============================================================================
run                             verdict
==============================  =============================================================================
``signoff run``, partition      SIGNOFF PASS, 28 checks passed, among them ``lock`` (figures written)
``signoff run``, top            SIGNOFF PASS, 29 checks passed, among them ``lock`` and ``goals`` (figures
                                written)
``make -j6 checks``             PASS: every check and bad case, the four clock balance checks among them
``make handoff BUDGET_RUNS=``   exit status 0, views of release 1.4 written
==============================  =============================================================================

=====================================  ==========================  ==========================
figure                                 partition                   top
=====================================  ==========================  ==========================
setup slack, SS                        +21.2 ps                    +11.1 ps
hold slack, FF                         +8.4 ps                     +13.5 ps (``func``), +11.7 ps
                                                                   (``shift``)
power, TT (estimate)                   38.05 mW                    325.69 mW
static IR drop                         0.304%                      1.684% (estimate)
cell area                              1,931.6 um2                 3,535.4 um2
synthesized cells                      8,833                       15,601
placed cells, SLVT check's count       11,577                      31,314
SLVT cells                             355 (3.1%)                  358 (1.1%)
hold buffers                                                       1,533
flat timing, setup and hold                                        +14.9 ps (SS), +8.4 ps (FF, both modes)
flat timing at the SRAMs, derated                                  setup +58.0 ps, hold +17.6 ps
budget check, worst setup and hold                                 +12.5 and +21.7 ps, every group met
clock balance, SS                      within 5.3 ps               within 11.7 ps
clock balance, FF                      within 5.0 ps               within 10.8 ps
mean clock arrival, SS                 159.7 ps (``clk``)          274.8 ps (``clk``), 263.3 ps
                                                                   (``ring_clk``)
lines and branches covered             100% and 100%               99.77% and 98.28%
mutants caught, all and control        100% and 85%                93.3% and 95%
DRC windows drawn                      36 of 66, none failing      180 of 900, none failing
=====================================  ==========================  ==========================

The top's pins are those of release 1.1 (``make checks-pins-sru_top``, 0 of 3,736 differ).

After the records of this build were committed (commit 08c669a), the clone was brought to that commit, which changes documents, records and the emptied ``signoff/pending`` alone, and the following ran on the same build. ``signoff run --release`` ran on each configuration, each with an ``--out`` folder of its own, side by side from 20:21: the partition gave SIGNOFF PASS, 29 checks passed, among them ``lock`` and ``record`` (4 jobs, ended 20:42), and the top SIGNOFF PASS, 30 checks passed, among them ``lock`` and ``record`` (6 jobs, ended 20:50). The hold trace ran beside them (Hold cells of the top, Release 1.4), and the sign-off command's DRC ran afterwards with seeds 1 to 6 on the partition and 1 to 4 on the top, which brings its windows drawn to 52 of 66 and 398 of 900 with no violation (DRC windows of the release layouts, Release 1.4). ``make checks-release-equivalence`` proved the top's final netlist equal in function mode to that of the layout of release 1.3 as rebuilt by the flow of commit f96f8ae (Clock balance at the slow corner), registers paired by name and the partitions compared at their pins.

Release 1.3
-----------

Commit 825dc9c holds the RTL of release 1.3 (commit 770e79c) with the bench's new phases. It was built in a clean clone with an empty build folder and HOME, with the flow at its default of 4 threads: the partition and its sign-off timing first, as the top's layout reads the partition's signed-off netlist and parasitics, then the top, from 05:08 to 05:30. ``make signoff JOBS=8 SIGNOFF_ARGS=--record`` then ran in the same clone from 05:33, found every flow stage up to date and ran the sign-off command on the partition and on the top. Once the top's run had written its netlist and parasitics, the ``make`` processes were stopped, so that the project's checks would not run one after another behind it, and ``make -j6 checks`` ran them on the same build from 06:48 beside the top's sign-off run, which went on alone and ended at 07:02. The clone stood beside the locked files, so both runs compared them. ``runs/signoff.csv`` is the file that these runs wrote.

==============================  =============================================================================
run                             verdict
==============================  =============================================================================
``signoff run``, partition      SIGNOFF PASS, 28 checks passed, among them ``lock`` (figures written)
``signoff run``, top            SIGNOFF PASS, 29 checks passed, among them ``lock`` and ``goals`` (figures
                                written)
``make -j6 checks``             FAIL: ``checks-clocks-sru_module-slow`` and ``checks-clocks-sru_top-slow``
                                miss, and ``checks-case-flat_timing`` failed for another reason than its
                                own; every other check and bad case passed
==============================  =============================================================================

=====================================  ==========================  ==========================
figure                                 partition                   top
=====================================  ==========================  ==========================
setup slack, SS                        +12.1 ps                    +17.4 ps
hold slack, FF                         +9.4 ps                     +12.5 ps
power, TT (estimate)                   38.35 mW                    328.05 mW
static IR drop                         0.445%                      1.698% (estimate)
cell area                              2,023.8 um2                 3,633.3 um2
synthesized cells                      8,833                       15,625
placed cells, SLVT check's count       12,710                      32,448
SLVT cells                             947 (7.5%)                  212 (0.7%)
hold buffers                                                       3,081
flat timing, setup and hold                                        +12.2 ps (SS), +2.4 ps (FF, ``func``)
flat timing at the SRAMs, derated                                  setup +60.8 ps, hold +15.2 ps
budget check, worst setup and hold                                 +14.2 and +13.9 ps, every group met
clock balance, SS                      31.7 ps, missed             48.2 ps, missed
clock balance, FF                      within 14.7 ps              within 28.4 ps
lines and branches covered             100% and 100%               99.77% and 98.28%
mutants caught, all and control        96.7% and 80%               93.3% and 95%
DRC windows drawn                      36 of 66, none failing      180 of 900, none failing
=====================================  ==========================  ==========================

The flat timing bad case failed because the new report of the SRAM paths stopped on a design without SRAMs before the verdict that the case looks for. Commit b0d7ac2 lets it go on, and ``make checks-case-flat_timing`` then failed for its own reason on the same build. Both clock balance misses are in the README (Open) and in ``signoff/pending``. The late SRAM pin is the upper skew-buffer SRAM's read clock, driven by ``memory_clock_0_buffer`` (``BUFx16f_ASAP7_75t_L``) from ``clknet_5_0__f_clk``, the input net of its nearest leaf. The tree stage balanced it on the placement's wire estimate to 273.3 ps against 275.0 ps for its 322 registers, and the routed layout gives 279.2 and 247.5 ps: the registers' leaves became 27.5 ps faster once routed, while the copy, a strong buffer with one load, hardly moved. The transmit FIFO's copies moved with their registers and stay within 6.0 ps. The worst flat hold, +2.4 ps, runs from ``fab_tx_valid[0]`` to the dispatch's select register, whose port delay counts from the mean of all registers, the partitions' among them, and the partitions' registers stand early.

``make handoff BUDGET_RUNS=`` then ran in the same clone, after the checks: it read the flat and partition timing tables that ``make -j6 checks`` had written, in place of timing them again, and wrote the hand-off views of release 1.3 with the integration figures, whose printout the integration notes' tables and their section Release 1.3 carry.

Before this build, the same flow ran twice on earlier commits of the mend, with ``signoff run --only timing`` and flat timing alone:

===============================================  ===================================================================
commit                                           result
===============================================  ===================================================================
968fddd, second read port, one select per half   partition start utilization 55.0%, over the floorplan check's bound;
                                                 partition setup +23.7 ps, hold +9.1 ps; the top's flow was stopped
fce10df, one select of entry and half            partition 54.9%, setup +23.0 ps, hold +10.2 ps; top setup +11.8 ps,
                                                 hold +8.4 ps; flat setup +18.5 ps, flat hold +8.5 ps, SRAM writes
                                                 +59.3 ps; the bench's new burst at reaction time 0 then lost a flit
===============================================  ===================================================================

Release 1.2
-----------

``make signoff JOBS=8 SIGNOFF_ARGS=--record`` ran as one command in a clean clone of commit 60ab4e1 with an empty build folder and an empty HOME, with eight sign-off jobs and the flow at its default of 4 threads, from 11:35 to 14:07 (9,110 s), on a machine shared with a build of release 1.1 for the equivalence proof below. It built the partition and the top from the committed files, ran the sign-off command on both and then ``make checks``. Its exit status was 0. ``runs/signoff.csv`` is the file that this run wrote. The clone stood where the sign-off command finds no locked files beside the project, so its ``lock`` check had nothing to compare and gave N/A in both runs; the ``--release`` runs below found them and passed it.

Commit 60ab4e1 differs from the first candidate, commit 4f38554 below, in two settings of the top's layout, which answer the candidate's two misses (Recovery of the top's power and area, runs 15 and 16): each partition's ``ring_clk`` pin has a leaf of the ring clock's tree of its own, and each output port that a partition pin drives gets that pin's move in the fast budget view as its hold output delay. The partition is that of releases 1.0 and 1.1: its final DEF is byte for byte the one that the build of commit e333632 made on the same machine.

==============================  =============================================================================
run                             verdict
==============================  =============================================================================
``signoff run``, partition      SIGNOFF PASS, 27 checks passed, ``lock`` N/A (figures written)
``signoff run``, top            SIGNOFF PASS, 28 checks passed, among them ``goals``, ``lock`` N/A (figures
                                written)
``make checks``                 PASS, every check and every bad case
==============================  =============================================================================

=====================================  ==========================  ==========================
figure                                 partition                   top
=====================================  ==========================  ==========================
setup slack, SS                        +27.8 ps                    +11.5 ps
hold slack, FF                         +7.6 ps                     +5.3 ps (``shift``), +13.6 ps (``func``)
power, TT (estimate)                   38.16 mW                    326.33 mW
static IR drop                         0.347%                      1.689% (estimate)
cell area                              1,921.7 um2                 3,629.8 um2
placed cells                           11,661                      32,422
SLVT cells                             336 (2.9%)                  250 (0.8%)
hold buffers                                                       3,427
flat timing, setup and hold                                        +19.4 ps (SS), +3.8 ps (FF, ``shift``)
budget check, worst setup and hold                                 +17.0 and +14.4 ps, every group met
clock balance                          within 8.0 ps               within 26.0 ps (SS) and 16.8 ps (FF)
lines and branches covered             100% and 100%               99.76% and 98.21%
mutants caught, all and control        96.7% and 85%               96.7% and 95%
DRC windows drawn                      36 of 66, none failing      180 of 900, none failing
=====================================  ==========================  ==========================

The top's worst hold at sign-off and in flat timing is the same path, from ``rst_n`` to ``u_reset.core_centre_n`` in ``shift`` at FF. The worst budget slacks are setup at ``rx_align`` of partition 7 in ``shift`` and hold at ``ring_out`` of partition 3. The clock balance check's worst item is partition 4's ``clk`` registers, 26.0 ps before the strip's at SS, and every partition's ``ring_clk`` registers stand within 23.0 ps (SS) and 16.8 ps (FF) of the strip's. The scan trace found 685 flip-flops on each of the top's chains 0 to 3 and 172 on chain 4, with every chain shifting its length.

The partition's mutant score read 96.7% in both of its runs here. Its mutant 14, the FIFO read enable held high, was tried by two proofs, which ran under ``prlimit --cpu=20`` and ``prlimit --cpu=38`` with the configuration's ``patience = 3``, and both logs are empty (Time of the partition's mutant proof).

``signoff run --release`` then ran on each configuration of this build, each with an ``--out`` folder of its own and 4 jobs, in the same clone, which now found the locked files beside it: the partition gave SIGNOFF PASS, 29 checks passed, among them ``lock`` and ``record``, in 2,907 s, beside the end of the release run; the top gave SIGNOFF PASS, 30 checks passed, among them ``lock`` and ``record``, in 5,671 s, beside the DRC seed runs and the hold trace (load average 8 to 17). The sign-off command's DRC ran on the top with seeds 1 to 4, two at a time, which brings its windows drawn to 396 of 900 with no violation (DRC windows). ``make checks-release-equivalence`` proved the top's final netlist equal to release 1.1's in function mode (Equivalence of the top with release 1.1). ``make handoff`` in the same clone (909 s, exit status 0) wrote the 1.2 views; its budget step timed both sets again, the second set passed in every group, and the first, kept for reference, misses in nine port groups, by up to 164.3 ps of setup at ``rx_align``.

Release 1.2, first candidate
----------------------------

``make signoff JOBS=8 SIGNOFF_ARGS=--record`` ran as one command in a clean clone of commit 4f38554 with an empty build folder and an empty HOME, with eight sign-off jobs and the flow at its default of 4 threads, from 07:14 to 08:51 (5,821 s), on a machine shared with the other runs below. It built the partition and the top from the committed files, ran the sign-off command on both and then ``make checks``. Its exit status was 2: both sign-off runs passed, and ``make checks`` failed in the top's clock balance check at both corners and in the budget check, while every other check passed. An earlier start of the same command with ``SIGNOFF_ARGS="--release --record"`` was refused by the sign-off command ("CI and releases compare figures with the record; write it in a run of your own") and stopped, and the run above began in a new clone.

The partition is that of releases 1.0 and 1.1. Its synthesized and final netlists, DEF, database, LEF and Liberty views are byte for byte those of the release run of release 1.1, and its GDS and SPEF differ only in their date fields. The top is new.

==============================  =============================================================================
run                             verdict
==============================  =============================================================================
``signoff run``, partition      SIGNOFF PASS, 28 checks passed (figures written)
``signoff run``, top            SIGNOFF PASS, 29 checks passed, among them ``goals`` (figures written)
``make checks``                 FAIL: ``checks-clocks-sru_top-slow``, ``checks-clocks-sru_top-fast`` and
                                ``checks-budgets-v2``; every other check and every bad case passed
==============================  =============================================================================

=====================================  ==========================  ==========================
figure                                 partition                   top
=====================================  ==========================  ==========================
setup slack, SS                        +27.8 ps                    +12.6 ps
hold slack, FF                         +7.6 ps                     +9.3 ps (``shift``)
power, TT (estimate)                   38.16 mW                    326.28 mW
static IR drop                         0.347%                      1.689% (estimate)
cell area                              1,921.7 um2                 3,609.5 um2
placed cells                           11,661                      32,331
SLVT cells                             336 (2.9%)                  234 (0.7%)
hold buffers                                                       3,238
flat timing, setup and hold                                        +20.8 and +7.6 ps
budget check                                                       ``ring_in`` setup -95.9 ps at partition 4, every
                                                                   other group met
clock balance                          within 8.0 ps               partition 4's ``ring_clk`` +65.9 ps (SS) and
                                                                   +54.1 ps (FF) against 30 ps, the rest within
                                                                   21.8 ps
lines and branches covered             100% and 100%               99.76% and 98.21%
mutants caught, all and control        96.7% and 85%               96.7% and 95%
DRC windows drawn                      36 of 66, none failing      180 of 900, none failing
=====================================  ==========================  ==========================

The partition's mutant score read 96.7% again, with the FIFO read-enable mutant among the survivors, although its sign-off now gives every check three times its time-out. The chain lengths that the scan trace found are 685 flip-flops on each of the top's chains 0 to 3 and 172 on chain 4, with every chain shifting its length.

``signoff run --release`` then ran on each configuration of this build, each with an ``--out`` folder of its own and 4 jobs, beside the release run and the DRC seed runs (load average up to 34): the partition gave SIGNOFF PASS, 29 checks passed, in 3,323 s; the top gave SIGNOFF PASS, 30 checks passed, in 4,883 s. The sign-off command's DRC ran on the top with seeds 1 to 4, which brings its windows drawn to 397 of 900 with no violation (DRC windows). ``make checks-release-equivalence`` proved the top's final netlist equal to release 1.1's in function mode (Equivalence of the top with release 1.1). ``make handoff`` was not run: it stops when the budget set in force misses, as it does at ``ring_in``.

Release 1.1
-----------

``make signoff JOBS=8 SIGNOFF_ARGS=--record`` ran as one command in a clean clone of commit e333632 with an empty build folder and an empty HOME, with eight sign-off jobs and the flow at its default of 4 threads, from 00:28 to 02:15 (6,444 s), on a machine shared with the other runs below. It built the partition and the top of release 1.0 from the committed files, then the functional ECO on the released top (Functional ECO of release 1.1), ran the sign-off command on the partition, the 1.0 top and the ECO'd top, and then ``make checks`` and ``make checks-eco``. Exit status 0.

The ECO's stage, its sign-off configuration and ``make checks-eco`` run at commit e333632.

The rebuilt final DEFs of the partition and of the 1.0 top are byte for byte those of the release run of commit 8db3b64 below, so the build still makes the 1.0 database.

==============================  =============================================================================
run                             verdict
==============================  =============================================================================
``signoff run``, partition      SIGNOFF PASS, 28 checks passed (figures written)
``signoff run``, 1.0 top        SIGNOFF PASS, 29 checks passed (figures written)
``signoff run``, ECO'd top      SIGNOFF PASS, 30 checks passed, among them ``frozen`` and ``goals`` (figures written)
``make checks``                 PASS, every check
``make checks-eco``             PASS, every check of the top on the ECO'd top's views
==============================  =============================================================================

=====================================  ==========================  ==========================  ==========================
figure                                 partition                   1.0 top                     ECO'd top
=====================================  ==========================  ==========================  ==========================
setup slack, SS                        +27.8 ps                    +10.2 ps                    +10.2 ps
hold slack, FF                         +7.6 ps                     +12.6 ps                    +12.6 ps
power, TT (estimate)                   38.16 mW                    329.32 mW                   329.34 mW
static IR drop                         0.347%                      1.693% (estimate)           1.693% (estimate)
cell area                              1,921.7 um2                 4,143.4 um2                 4,148.4 um2
placed cells                           11,661                      36,470                      36,519
SLVT share                             2.9%                        14.2%                       14.1%
flat timing, setup and hold                                        +18.8 and +6.6 ps           +18.9 and +6.8 ps
budget check, worst setup and hold                                 +10.3 and +12.9 ps          +10.3 and +12.9 ps
lines and branches covered             100% and 100%               99.76% and 98.20%           99.76% and 98.21%
mutants caught, all and control        96.7% and 85%               96.7% and 95%               96.7% and 95%
DRC windows drawn                      36 of 66, none failing      180 of 900, none failing    180 of 900, none failing
ECO: cells added, moved, removed       none                        none                        49, 0, 0, 212 nets rerouted
=====================================  ==========================  ==========================  ==========================

The partition's mutant score read 96.7% here, where the ECO's own runs and the runs of the mutant record read 100%: the sign-off command's proof that the transmit FIFO's read enable mutant is equivalent ran out of its time on the loaded machine, as the mutant record explains (Mutant check). The budget check's worst figures are at ``scan_out`` of partition 7 in ``shift`` and at ``ring_out`` of partition 2, as in release 1.0.

``signoff run --release`` then ran on each configuration of this build, each with an ``--out`` folder of its own and 4 jobs, beside each other and beside the DRC seed runs: the partition gave SIGNOFF PASS, 29 checks passed, in 1,256 s; the 1.0 top SIGNOFF PASS, 30 checks passed, in 3,314 s; the ECO'd top SIGNOFF PASS, 31 checks passed, among them the record of its new row, in 3,433 s. The sign-off command's DRC ran on the ECO'd top with seeds 1 to 4, each with its own ``--out`` (``signoff run signoff/sru_top_eco.toml --only drc --seed N -j 4 -v``, 36 minutes each, two at a time), and passed, which brings its windows drawn to 391 of 900 (DRC windows). ``make handoff`` in the same clone (616 s, exit status 0) wrote the ECO'd top's GDS, netlist, SPEF and constraints as the top of the hand-off, with the partition's views of this build. Its budget step timed both sets again on the ECO'd top: the second set passed, and the first, kept for reference, misses in ten port groups as in release 1.0, by up to 169.8 ps of setup at ``rx_align``. Against release 1.0 the integration figures differ only in the ECO'd top's power, 329.34 mW, and by 0.1 ps in four of the block's clock arrivals.

Release 1.0
-----------

``make signoff JOBS=8 SIGNOFF_ARGS=--record`` ran as one command in a clean clone of commit 8db3b64 with an empty build folder, with eight sign-off jobs and the flow at its default of 4 threads, from 19:16 to 20:09 (3,197 s). It built both levels from the committed files to GDS and views, ran the sign-off command on each, the partition first, and then the project's own checks (``make checks``). Its exit status was 0. ``runs/signoff.csv`` is the file that this run wrote. Commit 8db3b64 differs from the earlier release run's commit 28b597d in the top's layout flow alone, which now reads the partition's budget views (Port budgets of the partition, The top held to the budgets), so the partition's layout and figures are those of that run and the top's layout is new. A working build of the same committed files on this machine gave the same figures before the clean run.

Verdicts
~~~~~~~~

==========================  =============================================================================
run                         verdict
==========================  =============================================================================
``signoff run``, partition  SIGNOFF PASS, 28 checks passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (figures written)
``signoff run``, top        SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna, rebuilt, faults, record (figures written)
``make checks``             PASS, every check
==========================  =============================================================================

The checks are the SLVT share at both levels, the clock balance at both levels and both corners, the scan chains' trace and shift, the four-state reset on the synthesized and final netlists, flat timing in both modes at both corners, the partition alone with its constraints, the partition pins of every instance against the budget set in force, the generated partition constraints against their templates, the via enclosure of the routed top and the bad cases on which the project's own checks must fail.

Figures
~~~~~~~

=====================================  ==========================  ==========================
figure                                 partition                   top
=====================================  ==========================  ==========================
setup slack, SS                        +27.8 ps                    +10.2 ps
hold slack, FF                         +7.6 ps (repair target 6)   +12.6 ps
static IR drop                         0.347% of 0.5%              1.693% of 2.0% (estimate)
power, TT                              38.16 mW (estimate)         329.32 mW (estimate)
DRC windows drawn                      36 of 66, none failing      180 of 900, none failing
die area                               5,153.2 um2                 87,899 um2
cell area                              1,921.7 um2                 4,143.4 um2
cells                                  8,525 synthesized           15,614 synthesized, 83,704 all levels
SLVT share                             2.9% of 11,661 cells        14.2% of 36,470 cells
lines and branches covered             100% and 100%               99.76% and 98.20%
mutants caught, all and control        100% and 80%                90% and 95%
throughput each way, latency           767.25 bits/cycle, 8 and 8  767.25 bits/cycle, 8 and 8
aligner start, min and max             3 and 3 cycles              3 and 3 cycles
=====================================  ==========================  ==========================

The power and the IR drop of the top rest on the SRAM's typical-only view and on each partition's 38.16 mW, so they are estimates. The sign-off command's DRC draws a subset of windows, and the counts above are those of this run. Against the earlier release run the top's setup slack fell from +13.5 to +10.2 ps, its hold slack from +14.7 to +12.6 ps, its cell area rose by 3.2% and its SLVT share from 8.2% to 14.2%: the repair that now holds the strip's side of each port to its budget sized and swapped cells on those paths.

Flat timing and clock balance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make checks`` timed the top with the partition's final netlist and sign-off parasitics in all eight places: function mode +18.8 ps of setup at SS (``fab_tx_valid[1]`` to ``u_row_scheduler.tail_steps[8]``) and +7.6 ps of hold at FF (a scan input in partition 5), shift mode +6.6 ps of hold at FF (``ring_rst_n`` to the ring reset pipeline). The partitions' registers lie within 24.8 ps of the strip's mean at SS and 11.6 ps at FF, against 30 ps, and the partition's SRAM clock pins within 8.0 ps of their registers.

The budget check
~~~~~~~~~~~~~~~~

Every partition pin of every instance meets the second budget set, the set in force, in all 24 port groups of both modes. The least slack is +10.3 ps of setup in ``shift`` at ``scan_out`` of partition 7, and +11.5 ps of setup in ``shift`` at ``rx_align`` of partition 3; the least hold slack is +12.9 ps at ``ring_out`` of partition 2 (Port budgets of the partition). ``signoff/pending`` was empty at this commit.

Release runs and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` ran at both levels on the build of this run, side by side, each with an ``--out`` folder of its own: the partition with 4 jobs gave SIGNOFF PASS, 29 checks passed, with its figures matching the record, in 1,274 s; the top with 8 jobs gave SIGNOFF PASS, 30 checks passed, in 1,658 s. ``signoff/pending`` was empty, so release 1.0 is declared at commit 8db3b64.

``make handoff`` then ran in the same clone (651 s, exit status 0). Its budget step timed every set again: the second set passed, and the first, kept for reference, misses in five port groups of the function mode and five of ``shift``, by up to 169.8 ps of setup at ``rx_align`` of partition 3. It wrote both levels' GDS, netlists and SPEF at SS, TT and FF, the partition's LEF and Liberty at SS, TT and FF, the partition's constraints and budget files of both sets, the top's constraints, the per-pin and per-port slack against both sets, flat timing's slack at every partition pin, and the integration figures, which Integration notes carry.

Earlier release run, commit 28b597d
-----------------------------------

The same command in a clean clone of commit 28b597d took 3,291 s with exit status 2. Both levels gave SIGNOFF PASS (28 and 29 checks; the top at +13.5 ps of setup and +14.7 ps of hold), and ``signoff run --release`` gave SIGNOFF PASS at both (29 checks in 1,110 s, 30 in 1,532 s). The project's checks failed on the second budget set alone, which missed in 7 of 24 port groups, worst -49.3 ps of setup at ``tx_row_own[7]`` of partition 7 and -15.5 ps of hold at ``rx_align`` of partition 4 in ``shift``, while flat timing passed with +26.8 ps of setup and +7.6 ps of hold. Those misses stood in ``signoff/pending`` until commit 8db3b64 (Port budgets of the partition).
