Release run
===========

``make signoff JOBS=8 SIGNOFF_ARGS=--record`` ran as one command in a clean clone of commit 28b597d with an empty build folder, with eight sign-off jobs and the flow at its default of 4 threads, from 15:29 to 16:24 (3,291 s). It built both levels from the committed files to GDS and views, ran the sign-off command on each, the partition first, and then the project's own checks (``make checks``). Its exit status was 2, because one of the project's checks failed. ``runs/signoff.csv`` is the file that this run wrote. An earlier clean run of the same kind at commit 267ddd6, whose RTL, constraints and flow are those of 28b597d and whose bench lacked the later phases of the rules review, took 6,404 s on the machine before this one and gave the same layouts and slacks. A working build on this machine from the same committed files gave the same figures again, so the flow repeats across machines at its fixed thread count.

Verdicts
--------

==========================  =============================================================================
run                         verdict
==========================  =============================================================================
``signoff run``, partition  SIGNOFF PASS, 28 checks passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (figures written)
``signoff run``, top        SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna, rebuilt, faults, record (figures written)
``make checks``             FAIL: ``checks-budgets-v2`` misses in 7 of 24 port groups; every other check passed
==========================  =============================================================================

The checks that passed are the SLVT share at both levels, the clock balance at both levels and both corners, the scan chains' trace and shift, the four-state reset on the synthesized and final netlists, flat timing in both modes at both corners, the partition alone with its constraints, the generated partition constraints against their templates, the via enclosure of the routed top and the bad cases on which the project's own checks must fail.

Figures
-------

=====================================  ==========================  ==========================
figure                                 partition                   top
=====================================  ==========================  ==========================
setup slack, SS                        +27.8 ps                    +13.5 ps
hold slack, FF                         +7.6 ps (repair target 6)   +14.7 ps
static IR drop                         0.347% of 0.5%              1.693% of 2.0% (estimate)
power, TT                              38.16 mW (estimate)         329.11 mW (estimate)
DRC windows drawn                      36 of 66, none failing      180 of 900, none failing
die area                               5,153.2 um2                 87,899 um2
cells                                  8,525 synthesized           15,614 synthesized, 83,704 all levels
SLVT share                             2.9% of 11,661 cells        8.2% of 35,830 cells
lines and branches covered             100% and 100%               99.76% and 98.20%
mutants caught, all and control        96.7% and 80%               90% and 95%
throughput each way, latency           767.25 bits/cycle, 8 and 8  767.25 bits/cycle, 8 and 8
aligner start, min and max             3 and 3 cycles              3 and 3 cycles
=====================================  ==========================  ==========================

The power and the IR drop of the top rest on the SRAM's typical-only view and on each partition's 38.16 mW, so they are estimates. The sign-off command's DRC draws a subset of windows, and the counts above are those of this run.

Flat timing and clock balance
-----------------------------

``make checks`` timed the top with the partition's final netlist and sign-off parasitics in all eight places: function mode +26.8 ps of setup at SS (``u_row_scheduler.upcoming_width[1]`` to ``new_row[17]``) and +7.6 ps of hold at FF (a scan input in partition 4), shift mode +8.8 ps of hold at FF. The partitions' registers lie within 23.2 ps of the strip's mean at SS and 20.3 ps at FF, against 30 ps, and the partition's SRAM clock pins within 8.0 ps of their registers.

The budget check
----------------

The partition was closed against the second budget set, but on these layouts seven port groups miss it, all at ports whose flat slack is positive (Port budgets of the partition):

===================  =======================================  ==================================
group                worst setup, SS                          worst hold, FF
===================  =======================================  ==================================
func ``tx_row``      -49.3 ps, partition 7, ``tx_row_own[7]``  +31.2 ps
func ``rx_align``    -28.4 ps, partition 1                    -13.4 ps, partition 4
func ``rx_out``      -16.8 ps, partition 0, ``rx_out_error``  +10.1 ps
func ``scan_out``    -5.6 ps, partition 7                     +24.2 ps
shift ``tx_row``     -45.6 ps, partition 7                    +33.4 ps
shift ``rx_align``   -32.1 ps, partition 1                    -15.5 ps, partition 4
shift ``scan_out``   -53.6 ps, partition 7, ``scan_out[1]``   +24.2 ps
===================  =======================================  ==================================

The top's flow times each partition through its timing views, which carry the partition's real inside delays rather than the budgets, so it repairs a path only where the whole path misses. At these ports the partition keeps slack of its own, and the rebuilt top let the strip's side grow past the budget by up to 50 ps. The fix, not yet built, is to give the top's flow views whose checks at the partition pins stand for the budgets, so that its repair holds the strip's side of each port to them. The misses stand in ``signoff/pending`` as ``budgets_v2_sru_module``.

Release runs
------------

``signoff run --release`` ran at both levels on the build of this run, each with an ``--out`` folder of its own: the partition with 4 jobs gave SIGNOFF PASS, 29 checks passed (the figures matched the record), in 1,110 s; the top with 8 jobs gave SIGNOFF PASS, 30 checks passed, in 1,532 s. The pending list of commit 28b597d was empty. The budget check's misses were listed as pending after these runs, so release 1.0 is not declared while that row stands.
