Placement of the top on the partition's abstract
================================================

The top's RTL at commit 68e2de5, unchanged at a155245, went through ``make sru_top-place`` and ``make sru_top-place-repair`` with the partition's own abstract, its LEF and its slow timing view, as the partition's flow had written them at 12:11 from its routed database. The flow was at commit a155245 and ran on four threads. The figures come from ``make sru_top-run SCRIPT=flow/sru_top/budget_report.tcl STAGE=3_6_place_repair_timing``, from the partition's ``placed_report.tcl`` on the top's database, from ``make sru_top-floorplan-check`` and from ``signoff run signoff/sru_top.toml --early`` on ``3_place.def``.

Result
------

====================================  =============================================================
figure                                value
====================================  =============================================================
synthesis                             12,249 cells, 2,438 flip-flops
floorplan IR drop                     0.89% on VDD (6.23 mV), 0.77% on VSS (5.38 mV)
placed cells                          19,377 (taps aside), 367 SLVT (1.9%), 2,588 um2, 8% of the strip
worst setup slack, after repair       +58.0 ps (TNS 0), placement wires
worst hold slack                      +30.1 ps, slow corner, ideal clocks
worst setup slack, trial route wires  -69.1 ps (TNS -380 ps, 8 endpoints)
trial global route                    2,494 tracks over the 25% reserve on 2,319 edges, none over the tracks
floorplan check                       all 8 items pass
early sign-off                        SIGNOFF PARTIAL: lock, placement, sdc, constrained, exceptions pass
====================================  =============================================================

The trial aimed at a worst setup slack no worse than -47 ps, 5% of the period, at placement, and reaches +58.0 ps. The partition's view gives its clock pin an insertion delay of 257 ps at the earliest and 278 ps at the latest for a sharp input slew, more for slower ones, which the timer takes as an early ideal latency at that pin. The top's clock tree must therefore reach each partition's ``clk`` pin about 260 ps before the strip's registers.

Worst paths
-----------

With placement wires the top's own logic sets the worst slack: the aligner's lost-rows counter (``u_aligner.lost_rows[0]`` to ``[30]``, 18 cells, +58.0 ps) and the row scheduler's table behind ``fab_tx_valid`` (8 to 10 cells, +64.0 ps). With the trial route's wires the worst endpoints are the far end's mask registers, ``u_mask_control.far_mask[1]`` to ``[6]`` (-69.1 to -41.7 ps), fed from partition 0's ``rx_align_own_valid`` at the west end through a buffer tree and two wide gates, and two dispatch bits into partition 5 at the east end (-19.1 and -9.5 ps). Repair after global routing is the next stage's work.

Slack at the partition pins, in ps, after the repair:

==============  =======  =======  =======  =======  =======  =======
interface       m0       m1       m2       m3       m4       m5
==============  =======  =======  =======  =======  =======  =======
tx_in_*         +132.0   +167.3   +185.3   +115.9   +134.5   +89.8
tx_row_*        +412.8   +454.1   +475.1   +473.7   +374.5   +304.8
rx_align_run    +433.1   +518.0   +564.3   +512.1   +450.6   +375.8
rst_n           +214.1   +302.4   +253.8   +234.9   +253.3   +295.4
scan_in*        +442.1   +543.7   +543.7   +543.7   +543.7   +543.7
phy_rx_*        +93.1    +93.1    +93.1    +93.1    +93.1    +93.1
rx_out_*        +116.6   +151.9   +106.4   +166.9   +184.2   +188.9
rx_align_*      +100.6   +138.9   +163.4   +155.6   +137.5   +103.6
scan_out*       +543.7   +543.7   +543.7   +543.7   +543.7   +443.2
phy_tx_*        +316.6   +316.6   +316.6   +316.6   +316.6   +316.6
ring_out_*      +3936    +3954    +3964    +3941    +3936    +2075
==============  =======  =======  =======  =======  =======  =======

These slacks hold the partition's own margin as well, since its view times its real paths rather than its budgets. The partition's scan and ring hops and its PHY pins, which missed on the budget views (``sru_top_trial_placement.rst``), pass here because the partition uses much less than its budgets: its marker report (``rx_align_own_valid``), for one, reaches the pin about 177 ps after the clock reaches its registers, against the 351 ps that the budget allows. The budget proposal of the trial still stands, since it rests on what the top's side needs.

Congestion
----------

The trial global route put 16.2% of all tracks to use. The tightest area, (190.4, 134.5) to (192.7, 136.8) um in the strip's lower centre above partition 3, reached 103% of what detailed routing can fill, and 0.1% of the die lies above 100%. The excess over the reserve is on M6 (1,407 edges), M4 (710) and M2 (349).

Rerun on the smaller partition
------------------------------

The partition's flow wrote its views again at 12:40, for a partition shrunk to 50.76 by 101.52 um. A first rerun overlapped that writing, so its synthesis and floorplan saw different views, and it is not counted. A second run, from an empty build folder on the settled views, reached these figures:

====================================  =============================================================
figure                                value
====================================  =============================================================
floorplan                             die 334.152 by 197.640 um, channels 4.536 um (``sru_top_floorplan.rst``)
synthesis                             12,305 cells, 2,438 flip-flops
floorplan IR drop                     0.90% on VDD (6.28 mV), 1.01% on VSS (7.03 mV)
placed cells                          20,381 (taps aside), 757 SLVT (3.7%), 2,658 um2
worst setup slack, after repair       +59.6 ps (TNS 0), placement wires
worst hold slack                      +30.5 ps, slow corner, ideal clocks
worst setup slack, trial route wires  +14.7 ps
trial global route                    813 tracks over the 25% reserve on 810 edges, tightest area 101%
floorplan check                       all 8 items pass
early sign-off                        SIGNOFF PARTIAL: lock, placement, sdc, constrained, exceptions pass
====================================  =============================================================

The worst paths run from ``fab_tx_valid`` into the row scheduler (8 to 10 cells, +59.6 ps). Every partition pin keeps positive slack, the least being +84.4 ps on the PHY inputs, +86.2 ps on the dispatch into partition 5 and +93.3 ps on partition 0's marker report. The narrower row brings each end instance about 20 um nearer the strip's centre, and the trial route's excess fell to a third. The new view's clock insertion is 200 ps at the earliest and 260 ps at the latest on ``clk`` (75 and 81 ps on ``ring_clk``), at a sharp input slew.

Not yet checked
---------------

No clock tree was built and nothing was routed. The fast corner, hold with a real tree, and the partition's insertion delay against the top's tree are open.
