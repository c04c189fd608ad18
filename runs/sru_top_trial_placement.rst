Trial placement of the top on budget views
==========================================

The top's RTL at commit 68e2de5 (its ``sru_top*.v`` files were synthesized from the checkout just before that commit, and are the same) went through ``make sru_top-place`` and ``make sru_top-place-repair`` on the designed floorplan, with scan flip-flops and stitched chains. The partition's abstract did not exist yet, so the partitions were stand-ins under the build folder: the LEF of the floorplan run (``sru_top_floorplan.rst``) and a timing view made from the partition's first port budgets, in which each input's setup time is the period less the uncertainty and its budget, and each output's delay from the clock pin is the same share. A path through a partition pin therefore passes exactly when the top keeps to the partition's budget. The figures come from ``make sru_top-run SCRIPT=flow/sru_top/budget_report.tcl STAGE=3_6_place_repair_timing`` and from the partition's ``placed_report.tcl`` run on the top's database, with the flow at commit 1b35620 and four threads.

Result
------

====================================  =============================================================
figure                                value
====================================  =============================================================
synthesis                             12,239 cells, 2,438 flip-flops, 1,762 um2 of the top's own
scan                                  2,426 scan flip-flops, chains 0 to 3 of 565, chain 4 of 166
placed cells                          17,152 (taps aside), 1,267 SLVT (7.4%)
worst setup slack, detailed place     -124.5 ps (TNS -16,783 ps)
worst setup slack, after repair       -123.8 ps (TNS -11,037 ps)
worst slack of the top's own paths    -43.9 ps, ``u_row_scheduler.new_row_steps[5]``
trial global route                    5,405 tracks over the 25% reserve on 5,236 edges, none over the tracks
====================================  =============================================================

Slack at the partition pins
---------------------------

Worst setup slack in ps after the repair, by interface and instance; m0 is the west end of the row.

==============  =======  =======  =======  =======  =======  =======  ========
interface       m0       m1       m2       m3       m4       m5       budget
==============  =======  =======  =======  =======  =======  =======  ========
tx_in_*         +60.2    +77.2    +131.4   +165.5   +67.4    +74.9    560 in
tx_row_*        +190.0   +195.3   +222.9   +186.3   +147.7   +72.9    400 in
rx_align_run    +111.4   +78.3    +129.5   +95.2    +56.3    +101.9   300 in
rst_n           +179.0   +164.5   +164.7   +176.1   +181.0   +162.1   350 in
scan_in*        +95.8    -123.8   -123.8   -123.8   -123.8   -123.8   400 in
phy_rx_*        -8.0     -8.0     -8.0     -8.0     -8.0     -8.0     330 in
ring_in_*       +2321    +30.1    +30.1    +30.1    +30.1    +30.1    2500 in
rx_out_*        +58.6    +23.3    +51.6    +50.0    +39.3    +106.9   560 out
rx_align_*      +8.0     +14.6    +15.0    +41.6    +23.2    +2.3     560 out
scan_out*       -123.8   -123.8   -123.8   -123.8   -123.8   +58.6    400 out
phy_tx_*        -1.2     -1.2     -1.2     -1.2     -1.2     -1.2     330 out
ring_out_*      +30.1    +30.1    +30.1    +30.1    +30.1    -25.4    2500 out
==============  =======  =======  =======  =======  =======  =======  ========

Four misses come from the budgets themselves, not from the top's wiring:

- A function-mode scan hop from one partition straight into the next leaves each side 511 ps of the 911 ps, 1,022 ps together (-123.8 ps on every hop).
- The last partition's ring outputs drive the ``ring_out_*`` ports, whose locked budget is 2.5 ns, so the partition's own 2.5 ns leaves nothing for the wire to the east edge (-25.4 ps). The hops between partitions keep 30 ps.
- The PHY ports have the same 330 ps as the partition's PHY pins, so the port's driver and the 8.6 um wire to the partition pin miss by 8.0 ps inward and 1.2 ps outward.

The dispatch and the merge, the paths that set the floorplan, hold their 560 ps budgets at every instance, with 60.2 ps to spare at the west end for the dispatch and 23.3 ps at partition 1 for the merge. The marker report has the least margin, 2.3 ps at the east end, where its path runs from the pin into the aligner's logic and its realignment counter.

The top's own worst paths are in the row scheduler, ``new_row_steps``, ``tail_steps`` and ``new_row`` (-43.9 to -1.2 ps, 16 endpoints), within the 47 ps that the trial aims at.

Budgets for the next version
----------------------------

The end instances set these, with some 20 to 30 ps kept for the clock tree and routing:

==============  =========  ============  ==================================================
interface       first      proposed      reason
==============  =========  ============  ==================================================
tx_in_*         560 in     560 in        end instances +60 and +75 ps
tx_row_*        400 in     360 in        east end +73 ps
rx_align_run    300 in     270 in        +56 ps at m4
rst_n           350 in     220 in        every instance over +160 ps
scan_in*        400 in     400 in        with scan_out at 600
phy_rx_*        330 in     340 in        -8 ps for the port driver and wire
ring_in_*       2500 in    2500 in       with ring_out at 2600
rx_out_*        560 out    560 out       +23 ps at m1
rx_align_*      560 out    590 out       +2 ps at the east end
scan_out*       400 out    600 out       the hop misses by 124 ps
phy_tx_*        330 out    340 out       -1 ps for the wire and the port load
ring_out_*      2500 out   2600 out      -25 ps at the east end
==============  =========  ============  ==================================================

A larger output budget leaves the partition less time behind its register (351 ps becomes 321 for the marker report and 311 for the scan outputs), and a smaller input budget gives it more. These are estimates with ideal clocks and placement wires; the partition's real timing views, its clock insertion delay and the top's tree will move them.

Congestion
----------

The trial global route carried 17% of the tracks overall, but the horizontal layers of the strip's lower centre went past the 25% reserve (M6 on 2,928 edges, M4 on 1,697, M2 on 674), above partitions 2 and 3 and the inner half of 1. At the cut through the die's middle, 1,806 horizontal guides on M2, M4 and M6 share the lowest 51 um of the strip, 57% of those tracks, and the upper 40 um carries almost none: the buses turn along the strip's bottom, near the partition pins, and the global router did not lift them.

The grid's via stacks, from the strip's rails up to each M7 strap, take a share of the M4 and M6 tracks. Halving the M7 straps, to a pair every 10.8 um, lowered the excess to 4,203 tracks on 3,826 edges, moved trunks from M2 to M6 at the middle cut (about 60 guides a band on M6 in place of 44), and raised the floorplan's worst VDD drop from 0.44% to 0.91%, within the 2.0% limit (``sru_top_floorplan.rst``). The top's own worst path read -26.0 ps after it, with 20 failing endpoints, and the grid keeps the wider pitch.

Spreading the cells did not help. A run with the placement density at 0.40 in place of 0.60 raised the excess to 7,026 tracks on 6,566 edges, in the same place, and the row scheduler's paths stayed near -42 ps (26 failing endpoints of the top's own in place of 16). The density stays at 0.60.

Not yet checked
---------------

No clock tree was built and nothing was routed. The partition views were stand-ins that meet their budgets exactly, so the partitions' own timing, their clock insertion delay and hold at the fast corner are not in these figures.
