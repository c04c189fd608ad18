Clock tree, routing and ECO of the top
======================================

The top with eight partitions goes from synthesis through the clock tree, global and detailed routing, fill, GDS and the ECO with ``make sru_top-eco``. The signed-off layout was built so in a clean checkout of commit bf917cf (RTL at commit db537a7), with the partition's views and GDS of 13:15, on four threads, in 6.0 minutes from the floorplan. Its only change from the layout before it (commit 0623288) is the cut pitch of the strip's rail via stacks, which sign-off's DRC asked for. Both layouts are described below, the signed-off one first.

The slacks are the flow's own, from ``make sru_top-run SCRIPT=flow/sru_module/stage_report.tcl STAGE=...``, over both corners, but for the ECO, whose own report times as sign-off does. Cells count the partitions as eight and leave out taps and fill, and the area holds the partitions' 41,225 um2.

Stages of the signed-off layout
-------------------------------

===================  =========  =======  =========  ==========  ==========  ======================================
stage                WNS        TNS      hold       cells       area        wires
===================  =========  =======  =========  ==========  ==========  ======================================
clock tree           +32.1 ps   0        -1.5 ps    26,894      44,541 um2  placement estimate, M5 clock wires
global route         -14.1 ps   -20 ps   -7.7 ps    28,996      44,803 um2  global routes
detailed route       +18.6 ps   0        +9.1 ps    28,996      44,803 um2  extracted, no router violation
ECO                  +25.9 ps   0        +8.3 ps    28,996      44,803 um2  the ECO's own report, no wire changed
===================  =========  =======  =========  ==========  ==========  ======================================

The hold that the tree stage leaves is at the PHY inputs, whose nets are plain wires that no repair can mend. Hold repair inserted 1,464 buffers and delay cells after the tree and 1,840 at global route. The global route ended with 1,940 gcell edges over the router's 25% reserve by 1,944 tracks in all, none over the tracks themselves, with the tightest area at (259.9, 110.6) to (262.2, 112.9) um, at 101% of what detailed routing can fill. Detailed routing took 30 seconds and ended with no violation. Signal wires use M2 to M7.

Clock tree
----------

The tree builder is bounded to 30 ps of skew, and it meets each partition's clock pin by the latest insertion delay of the partition's view. It built 143 buffers on ``clk`` and 36 on ``ring_clk``. After the tree the constraints are read again, so that the port budgets count from the registers' mean arrival, and the hook may delay each partition's clock pin by copies of its leaf buffer while that raises the worst slack at its PHY pins. On this layout no copy gained. Taken midway in the view's insertion, the partitions' registers stood 10 to 23 ps ahead of the strip's mean at the slow corner and within 15 ps of it at the fast one, where the strip's mean was 459.2 and 253.7 ps. The routed balance is that of ``scripts/clock_arrival.tcl`` in ``sru_top_flat_timing.rst``.

The shift mode times hold from ``rst_n`` and ``ring_rst_n`` into the first synchronizer stages, which the function mode cuts. A first routed layout missed it there by up to 31 ps in sign-off, so the layout now repairs it as the shift mode times it.

The router's repairs also buffer nets into and over the partitions against crosstalk, which no limit of the specification asks for. On the six-partition bring-up that put 14,995 buffers into the top at global route and left 2,860 gcell edges over the reserve; with that off, in the database from the floorplan on, repair design put 38 buffers in.

ECO
---

The ECO runs on the final database as a flow variant of its own, in two scripts, and changes no placement and no wire. The first (``flow/sru_top/eco_clock_leaves.tcl``) gives each partition's clock leaf, the buffer that drives its clock pin alone, the threshold flavour of its cell that gives the best worst slack at the partition's PHY pins. The flavours share one footprint. It times with the flow's own constraints and extraction, because sign-off's port budgets count from the mean of the strip's registers alone and read the PHY inputs' hold some 20 ps better than flat timing, whose mean takes in the partitions' registers. The second (``flow/sru_top/eco.tcl``) times as sign-off does, with the committed constraints read after the parasitics, and mends setup by threshold swaps alone with 5 ps in hand.

On the signed-off layout only partitions 2 and 5 have a clock leaf of their own; the tree drives the other six pins from nets that also clock the strip's registers. Partition 2's leaf took the LVT flavour (worst PHY slack 18.4 ps as built, 22.5 ps), partition 5's kept the RVT one (18.3 ps), and setup needed no swap.

On the layout before it, every partition had a leaf of its own. The leaves took the SLVT flavour in six partitions and the LVT one in partitions 2 and 3, which took their worst PHY slack from 8.7 to 18.9 ps to 16.4 to 21.4 ps by the views:

=============  ==================  ==================  ==================
partition      RVT (as built)      LVT                 SLVT
=============  ==================  ==================  ==================
0              10.5 ps             16.0 ps             18.5 ps, chosen
1              10.8 ps             16.4 ps             19.2 ps, chosen
2              18.9 ps             21.4 ps, chosen     19.5 ps
3              18.5 ps             21.3 ps, chosen     19.1 ps
4              11.6 ps             16.6 ps             19.5 ps, chosen
5              12.1 ps             16.9 ps             19.7 ps, chosen
6              9.5 ps              14.8 ps             17.6 ps, chosen
7              8.7 ps              13.9 ps             16.4 ps, chosen
=============  ==================  ==================  ==================

A sign-off run of that layout with these leaves read one setup miss, -3.6 ps from ``fab_tx_valid[0]`` into ``u_dispatch.module_valid[4]``, where the flow's timing read +5.1 ps, because the flow's constraints keep the reference register that the clock tree stage chose for the port budgets. Reading that run's parasitics (copied to ``build/sru_top/eco_parasitics`` and given by ``SRU_TOP_ECO_PARASITICS``) and the committed constraints after them, the setup script found that one endpoint and mended it with one swap. Before that layout's ECO, flat timing read the PHY inputs' hold at -2.2 ps in partition 0, and after it at +2.9 ps.

Sign-off reads the ECO variant's DEF and GDS and holds them to the routed database by placement, logic and every wire and via (``[frozen]``). The picture of the routed top is ``sru_top_routed.png``, drawn by ``make sru_top-routed-picture`` from the signed-off layout's routed database before the ECO, which moves nothing.
