Clock tree, routing and ECO of the top
======================================

The top with eight partitions went from synthesis through the clock tree, global and detailed routing, fill, GDS and the ECO with ``make sru_top-eco``, on the RTL of commit db537a7, the partition's views and GDS of 13:15 and four threads, in 7.7 minutes. A clean checkout of commit 6c7a2bd, whose flow files are those of that run, then ran the floorplan and global placement again with the same result and found every later stage's inputs unchanged. The slacks below are the flow's own, from ``make sru_top-run SCRIPT=flow/sru_module/stage_report.tcl STAGE=...``, over both corners. Cells count the partitions as eight and leave out taps and fill, and the area holds the partitions' 41,224 um2.

Stages
------

===================  =========  ======  =========  ==========  ==========  ======================================
stage                WNS        TNS     hold       cells       area        wires
===================  =========  ======  =========  ==========  ==========  ======================================
clock tree           +18.1 ps   0       +10.1 ps   27,239      44,580 um2  placement estimate, M5 clock wires
global route         +0.3 ps    0       +7.0 ps    32,445      45,036 um2  global routes
detailed route       +4.9 ps    0       +8.8 ps    32,445      45,036 um2  extracted, no router violation
ECO                  +7.5 ps    0       +10.6 ps   32,445      45,036 um2  the ECO's own report, no wire changed
===================  =========  ======  =========  ==========  ==========  ======================================

Hold repair inserted 1,722 buffers and delay cells after the tree and 4,435 at global route. The global route ended with 2,765 gcell edges over the router's 25% reserve by 2,772 tracks in all, none over the tracks themselves, with the tightest area at (254.2, 110.6) to (256.5, 112.9) um, at 102% of what detailed routing can fill. Detailed routing took 40 seconds and ended with no violation. Signal wires use M2 to M7.

Clock tree
----------

The tree builder is bounded to 30 ps of skew, and it meets each partition's clock pin by the latest insertion delay of the partition's view. After the tree the constraints are read again, so that the port budgets count from the registers' mean arrival, and the hook may delay each partition's clock pin by copies of its leaf buffer while that raises the worst slack at its PHY pins. On this run no copy gained. Taken midway in the view's insertion, the partitions' registers stood 14 to 23 ps ahead of the strip's mean at the slow corner and 10 to 21 ps at the fast one, and after repair that mean was 448.4 ps at the slow corner and 253.2 ps at the fast one. The routed balance is that of ``scripts/clock_arrival.tcl`` in ``sru_top_flat_timing.rst``.

The shift mode times hold from ``rst_n`` and ``ring_rst_n`` into the first synchronizer stages, which the function mode cuts. A first routed layout missed it there by up to 31 ps in sign-off, so the layout now repairs it as the shift mode times it.

Routing and repairs
-------------------

The router's repairs also buffer nets into and over the partitions against crosstalk, which no limit of the specification asks for. On the six-partition bring-up that put 14,995 buffers into the top at global route and left 2,860 gcell edges over the reserve; with that off, in the database from the floorplan on, repair design put 38 buffers in.

ECO
---

The ECO runs on the final database as a flow variant of its own (``make sru_top-eco``), in two scripts, and changes no placement and no wire.

Flat timing of the routed layout read the PHY inputs' hold 0 to 9 ps worse than the partition's view did in the flow, down to -2.2 ps at partition 0 at the fast corner, and these nets are plain wires that no repair can mend. The first script (``flow/sru_top/eco_clock_leaves.tcl``) gives each partition's clock leaf, the buffer that drives its clock pin alone, the threshold flavour of its cell that gives the best worst slack at the partition's PHY pins. The flavours share one footprint. It times with the flow's own constraints and extraction, because sign-off's port budgets count from the mean of the strip's registers alone and read the PHY inputs' hold some 20 ps better still than flat timing, whose mean takes in the partitions' registers. It chose the SLVT flavour for six leaves and the LVT one for partitions 2 and 3, which took their worst PHY slack from 8.7 to 18.9 ps to 16.4 to 21.4 ps by the views.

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

A first sign-off run of the layout with these leaves read one setup miss, -3.6 ps from ``fab_tx_valid[0]`` into ``u_dispatch.module_valid[4]``, where the flow's timing read +5.1 ps. The flow's constraints keep the reference register that the clock tree stage chose for the port budgets. The second script (``flow/sru_top/eco.tcl``) therefore reads that run's parasitics, one file a corner (copied to ``build/sru_top/eco_parasitics`` and given by ``SRU_TOP_ECO_PARASITICS``), and the committed constraints after them, as sign-off does, and mends setup by threshold swaps alone with 5 ps in hand. It found that one endpoint and mended it with one swap, leaving a worst setup slack of +7.5 ps and hold of +10.6 ps by that timing.

Sign-off reads the ECO variant's DEF and GDS and holds them to the routed database by placement, logic and every wire and via (``[frozen]``). The picture of the routed top is ``sru_top_routed.png``, drawn by ``make sru_top-routed-picture`` from the routed database before the ECO, which moves nothing.
