Clock balance at the slow corner
================================

The layout of release 1.3 missed the clock balance check at the slow corner at both levels, where the layout of release 1.2 had met it. Each run below was laid out from a clean build folder with the RTL of commit 770e79c, then timed by ``signoff run --only timing`` at each level, and judged by ``make checks-clocks-sru_module-slow`` and ``-fast`` and ``make checks-clocks-sru_top-slow`` and ``-fast`` on the sign-off command's netlists and parasitics. The bar is 30 ps at both corners.

Before: the layout of release 1.3
---------------------------------

The flow of commit f96f8ae, which lays out as commit 722f58d does, was built again on this machine with 8 threads. It gave the figures of the release record of release 1.3 to the tenth of a picosecond: partition setup +12.1 ps and hold +9.4 ps, top setup +17.4 ps and hold +12.5 ps.

=========================================  ============================================================================
check                                      result
=========================================  ============================================================================
``checks-clocks-sru_module-slow``          FAIL, 1 of 8 items: ``u_skew_buffer.u_memory.u_high/rclk`` +31.7 ps
``checks-clocks-sru_top-slow``             FAIL, 15 of 80 items, worst -48.2 ps (partition 2's ``clk`` registers)
``checks-clocks-sru_top-fast``             PASS, worst -28.4 ps
=========================================  ============================================================================

Causes
------

Partition. The partition's stages estimated wires with the platform's values, and its tree stage set clock wires as M5 (``set_wire_rc -clock``). On that estimate the tree stage put the skew buffer's registers at 275.0 ps and balanced the SRAM clock copy to 273.3 ps; once routed, the registers stood at 247.5 ps and the pin at 279.2 ps. The top had estimated every stage's wires from the extraction rules since release 1.2 (tools README, Flow targets), but the partition had not.

Top, first cause. The tree stage balanced each partition by the midpoint of its view's clock tree paths, which end at the earliest and the latest sink inside. In release 1.3 the partition's sinks spanned 203.8 to 267.4 ps at the least input slew, and the midpoint stood about 13 ps after the registers' mean.

Top, second cause. The trial below showed a third: the power recovery at the end of the top's ECO (``flow/sru_top/eco.tcl``) swapped every SLVT cell with slack to spare for its LVT twin, the clock tree's buffers among them, after the tree stage had balanced the partitions on them. In release 1.3 the tree stage had built the top's tree of RVT buffers, which the recovery leaves alone, so this cause did not act there; the rest of release 1.3's gap between the tree stage's estimate (partitions within 16.1 ps) and the check (up to 48.2 ps) beyond the midpoint's 13 ps was not traced further.

Mend and trials
---------------

Each trial was laid out in a scratch clone with 8 threads.

===========================================================  ===========================  ===========================  ==========================
trial                                                        partition, worst at SS, FF   top, worst at SS, FF         sign-off timing
===========================================================  ===========================  ===========================  ==========================
1: the partition's stages estimate from the extraction        -5.3 and -5.0 ps, PASS       -24.5 and -10.4 ps, PASS     partition +21.2 / +8.4 ps;
rules, with no clock wire value of the tree stage's own;                                                                top +15.9 / +9.3 ps
the top balances by the register mean that each view's
session writes
2: as 1, and the power recovery leaves cells that drive      as trial 1                   -11.7 and +10.8 ps, PASS     top +11.1 / +11.7 ps
clock nets alone
===========================================================  ===========================  ===========================  ==========================

Trial 1. With the rules, the partition's tree stage balanced every SRAM clock copy within 5.3 ps of its registers, and the routed check agreed: the skew buffer's upper read clock stood 0.2 ps before its registers. The partition's insertion fell from about 247 ps to 160 ps at SS in its own sign-off timing, and its clock skew from 48.6 ps to 10.4 ps. The partition's view session now writes the registers' mean arrival (134.6 ps at SS with a sharp port slew), against a midpoint of 135.4 ps: on this tighter tree the midpoint's error is under a picosecond, and the mean takes its place whatever the spread. At the top, the tree stage put every partition within 8.7 ps of the strip at SS, and the check found them 9.2 to 24.5 ps early. The tree stage had built the top's tree of 174 SLVT buffers, and the power recovery took 138 of them to LVT.

Trial 2. With the tree's buffers kept out of the power recovery, the check finds every partition's ``clk`` registers within 11.7 ps of the strip's mean at SS and 10.8 ps at FF, and its ``ring_clk`` registers within 8.8 ps. The top's own SLVT cells are 358 and its hold buffers 1,533, against bars of 2,953 and 4,043. The partition's power is 38.05 mW and its SLVT cells 355 (``signoff run --only power,ir`` and ``make checks-slvt-*`` on the trial layout). Commit 02f5056 holds the flow of trial 2.

Release build
-------------

Commit 02f5056, built in a clean clone with the flow at its default of 4 threads (Release run, Release 1.4), gave the same layout figures as trial 2 at both levels: partition setup +21.2 ps and hold +8.4 ps, top setup +11.1 ps and hold +11.7 ps, and the same clock checks.

=========================================  ============================================================================
check                                      result
=========================================  ============================================================================
``checks-clocks-sru_module-slow``          PASS, 8 items, worst -5.3 ps
``checks-clocks-sru_module-fast``          PASS, 8 items, worst -5.0 ps
``checks-clocks-sru_top-slow``             PASS, 80 items, worst -11.7 ps (partition 3's ``clk`` registers)
``checks-clocks-sru_top-fast``             PASS, 80 items, worst +10.8 ps (partition 0's ``clk`` registers)
=========================================  ============================================================================

The block's mean ``clk`` arrival at SS fell from 461.3 ps to 274.8 ps, and the partition's from 248.9 ps to 159.7 ps in its own sign-off.
