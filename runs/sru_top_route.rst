Clock tree, routing and ECO of the top
======================================

The top with eight partitions goes from synthesis through the clock tree, global and detailed routing, fill, GDS and the ECO with ``make sru_top-eco``. The layout judged by sign-off was built at commit 0696b08 (RTL at commit f2186c5), with the partition's views and GDS of its third sign-off run (``sru_module_signoff.rst``), on four threads, in about seven minutes from synthesis. The die is 444.744 by 197.640 um.

The slacks are the flow's own, from ``make sru_top-run SCRIPT=flow/sru_module/stage_report.tcl STAGE=...``, over both corners with the partitions timed by their views. Cells leave out taps, fill and decap, count the partitions as eight, and the area holds the partitions' 41,225 um2.

Stages
------

===================  =========  =======  =========  ==========  ==========  ======================================
stage                WNS        TNS      hold       cells       area        wires
===================  =========  =======  =========  ==========  ==========  ======================================
clock tree           +40.4 ps   0        +10.0 ps   27,946      44,652 um2  placement estimate, M5 clock wires
global route         +31.1 ps   0        +10.3 ps   31,013      44,946 um2  global routes
detailed route       +36.2 ps   0        +11.1 ps   31,013      44,946 um2  extracted, no router violation
ECO                  +35.5 ps   0        +11.1 ps   31,013      44,946 um2  the ECO's own report, no cell changed
===================  =========  =======  =========  ==========  ==========  ======================================

Global routing ended with 1,353 gcell edges over the router's 25% reserve by 1,353 tracks, two of them over the tracks themselves, and detailed routing ended with no violation. Hold repair inserted 1,569 buffers and delay cells after the tree and 2,663 at global route. SLVT cells are 6.0% of the top's own.

PHY ports
---------

Sign-off asks for a buffer or pad at every digital port. The 2,064 PHY ports had joined the partition pins straight above them as plain wires, which failed its electrical check on the layout before (``sru_top_signoff.rst``). The band between the south edge and the partition row now keeps 24 rows, and each PHY port has a buffer there. The buffered layout took these steps:

=====================================================  =============  ===========  ====================================================
layout                                                 setup          hold         what it showed
=====================================================  =============  ===========  ====================================================
buffers from the stock port buffering, first budgets   -34.5 ps       +8.6 ps      the PHY inputs of partition 3 miss by 34.5 ps
same, partition on its second budgets                  +20.1 ps       +11.6 ps     sign-off's timing passes, ``ring_rst_n`` has no buffer
port buffers kept by the placement hook                -49.8 ps       +10.1 ps     476 PHY buffers left in the strip, 100 um away
PHY buffers moved into the band                        +47.6 ps       +10.3 ps     partitions 30 to 42 ps ahead of the strip at SS
partition clocks delayed to the strip's mean           +41.6 ps       +10.4 ps     ``ring_rst_n`` and three more inputs unbuffered
every input with loads buffered at its port            +35.5 ps       +11.1 ps     the layout judged by sign-off
=====================================================  =============  ===========  ====================================================

These slacks are the ECO's, with the committed constraints read after the flow's extraction. The first row led to the partition's second budgets (Specification, Cross-boundary paths): with the port buffer and the top's tree the PHY inputs lose 73 ps against the partition alone. Sign-off's ``--only slack,electrical,clocks,sdc,parasitics`` run on the second layout passed its timing and found ``ring_rst_n`` on its logic. A hook after global placement then kept every port's own buffer, since timing repair removes buffers that it finds of no use. With the buffers kept, global placement left some of them in the strip above the partition row, which it cannot cross, so the hook also moves each PHY buffer to the middle of the band straight above its port. Sign-off's whole run on the fifth layout still found ``ring_rst_n`` on its logic. The stock port buffering had left it out, with ``rst_n`` and the two inputs under case analysis, and only ``ring_rst_n`` had no inverter of the repair's in front of its logic. The hook now gives each such input a buffer beside its port and keeps it.

Clock tree
----------

The tree builder is bounded to 30 ps of skew and meets each partition's clock pin by the latest insertion delay of the partition's view. It built 188 buffers on ``clk`` and 30 on ``ring_clk``. Each partition's ``clk`` pin then takes a leaf buffer of its own and copies of it in front for as long as they bring the partition's registers nearer the strip's mean, taken midway in the view's insertion. Each partition took one copy. After the tree the partitions stood 11 ps before to 1 ps after the strip's mean at the slow corner and within 5 ps of it at the fast one.

On the routed wires, by the same measure, they stand 12 ps before to 1 ps before the strip's mean of 423.0 ps at the slow corner, and within 4 ps of it at the fast one (230.8 ps). A layout whose tree delayed a partition's clock only where that raised the PHY pins' worst slack left them 30 to 42 ps ahead at the slow corner, outside the 30 ps bar of the clock balance check. The hold that the later partition clocks take at the PHY inputs is padded in the band by the repair after the tree.

The shift mode times hold from ``rst_n`` and ``ring_rst_n`` into the first synchronizer stages, which the function mode cuts. The layout repairs it as the shift mode times it.

ECO
---

The ECO runs on the final database as a flow variant of its own, in two scripts, and changes no placement and no wire. The first (``flow/sru_top/eco_clock_leaves.tcl``) keeps each partition's clock leaf as the tree stage left it unless the PHY pins' worst slack is negative, when it takes the threshold flavour with the best slack there. The second (``flow/sru_top/eco.tcl``) mends setup by threshold swaps alone, with 5 ps in hand. It times with the committed constraints after the flow's extraction, or after sign-off's parasitics where ``SRU_TOP_ECO_PARASITICS`` names them. On this layout every leaf kept its flavour, with 11.4 to 19.3 ps at its PHY pins, and setup needed no swap, so the ECO's layout equals the routed one.

The picture of the routed top is ``sru_top_routed.png``, drawn by ``make sru_top-routed-picture`` from the routed database. The PHY band is the strip of cells along the south edge.

The layout before these changes
-------------------------------

The layout of commit bf917cf, which the second and third sign-off runs read, had no port buffers and a tree that delayed a partition's clock only where that raised the PHY pins' worst slack. Its flow timing read +18.6 ps setup and +9.1 ps hold after detailed routing, and +25.9 ps and +8.3 ps after an ECO that gave the clock leaves of partitions 2 and 5 their best flavour.
