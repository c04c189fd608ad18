Hold cells of the top
=====================

The top's layout flow inserts hold cells in three repairs. The tree stage repairs hold against placement estimates, the global route stage repairs it again against global-route estimates, and a last repair after detailed routing works on extracted wires, each with a margin of 10 ps. All three time the partitions through the budget views and read the layout's own constraints, which leave ``scan_en`` free and give the reset ports a hold check at the registers' mean arrival (``flow/sru_top/layout_constraints.tcl``). Sign-off instead reads the partition's real views and the committed constraints in the ``func`` and ``shift`` modes at FF, TT and SS.

The ECO'd top of release 1.1 (commit e333632) holds 7,903 hold cells with 579.6 um2 of area, about a fifth of its 36,519 cells. This record traces each of them to the worst hold path through it, in each mode and corner of sign-off and in the flow's own readings, and tells which of them a check still needs. All figures come from the build of the release run of release 1.1, read in place.

Method
------

``make trace-hold`` (``flow/trace.mk``) times the final netlist and sign-off's parasitics of the top in eleven readings, each in the stand-alone timer with ``scripts/hold_trace.tcl``:

=======================  ==============  ============================  ============
reading                  partition view  constraints                   corners
=======================  ==============  ============================  ============
``real-func``            real            ``func.sdc``                  FF, TT, SS
``real-shift``           real            ``shift.sdc``                 FF, TT, SS
``budget-func``          fast budget     ``func.sdc``                  FF
``budget-shift``         fast budget     ``shift.sdc``                 FF
``real-layout``          real            layout constraints            FF
``budget-layout``        budget          layout constraints            FF, SS
=======================  ==============  ============================  ============

A hold cell is an instance whose name the repair gives (``hold`` and a number). For each one the script finds the worst hold path through its output and writes that path's slack, the hold cells on the path with their cell delays, and the clock arrivals and tree leaves of the launching and capturing pins. The slack without hold cells is the path's slack less the delays of all hold cells on it. A cell whose path keeps zero or more without them in a reading is not needed by that reading. ``scripts/hold_trace.py`` then classes each cell by the worst path through it in ``budget-layout`` at FF, the reading closest to the repair's own, and checks the cells against the stage tables of the tree, global route, detailed route and final databases.

Every ``holdN`` instance of the final database is in the netlist with the same cell, none is in the placed database before the tree, and each appears first at one of the three repairs: 2,102 at the tree stage, 4,513 at global route and 1,288 after detailed routing, as the repairs' logs count them. The final top holds 333 further delay cells (``HB*``) under other names, 309 ``rebuffer``, 23 ``load_slew`` and one ``input`` cell, which the setup and slew repairs sized to delay cells. They are not counted here.

Result
------

Hold cells by the class of the worst path through each, with the stage whose repair inserted them:

======================================  =====  ========  ======  ============  ==========
class                                   cells  area um2  tree    global route  detailed
                                                                               route
======================================  =====  ========  ======  ============  ==========
scan shift between strip registers      1,586  109.1     550     625           411
scan ports                              9      0.6       1       2             6
scan shift across partitions            0      0
to partition pins                       31     1.8       18      0             13
from partition ``phy_tx``               2,722  200.2     223     2,476         23
from partition ``rx_out``               863    69.4      38      786           39
from partition ``rx_align``             275    21.4      45      223           7
ring (ports and ring clock)             73     5.6       43      27            3
fabric ports                            2,327  170.3     1,178   364           785
reset ports                             3      0.2       2       1             0
other                                   14     0.9       4       9             1
total                                   7,903  579.6     2,102   4,513         1,288
======================================  =====  ========  ======  ============  ==========

The partition input pins are ``tx_in`` (26 cells), ``tx_row`` (2), ``rst_n`` (2) and ``rx_align_run`` (1).

The readings that need each cell are counted below, each cell under the first column that applies. Two further columns, the layout's constraints alone and the budget view with the layout's constraints, hold no cell and are left out.

======================================  ==================  ==================  ==================  ===================
class                                   sign-off needs      budget view only    layout margin only  no reading needs it
======================================  ==================  ==================  ==================  ===================
scan shift between strip registers      632, 49.0 um2                           708, 44.8 um2       246, 15.3 um2
scan ports                              2, 0.2 um2                              4, 0.2 um2          3, 0.2 um2
to partition pins                                                                                   31, 1.8 um2
from partition ``phy_tx``                                                                           2,722, 200.2 um2
from partition ``rx_out``                                   5, 0.4 um2          31, 2.3 um2         827, 66.7 um2
from partition ``rx_align``                                 63, 4.9 um2         35, 2.8 um2         177, 13.8 um2
ring                                    73, 5.6 um2
fabric ports                            1,983, 147.2 um2                        5, 0.3 um2          339, 22.8 um2
reset ports                             3, 0.2 um2
other                                                                           2, 0.1 um2          12, 0.8 um2
total                                   2,693, 202.1 um2    68, 5.3 um2         785, 50.6 um2       4,357, 321.6 um2
======================================  ==================  ==================  ==================  ===================

"Sign-off needs" means that the path goes below zero without its hold cells in at least one of the six sign-off readings. "Budget view only" means that the fast budget view with sign-off's constraints takes it below zero and no sign-off reading does. "Layout margin only" means that it keeps zero or more in every reading but falls below the repair's +10 ps in ``budget-layout`` at FF or SS. The layout's constraints alone asked for no cell: with ``scan_en`` held at 0, sign-off's ``func`` mode still times the scan inputs of the registers, and its ``shift`` mode times the reset ports, so both of the layout's changes are already in sign-off.

So sign-off needs 2,693 of the 7,903 cells (202.1 um2). No reading of this trace needs 4,357 of them (321.6 um2), among them all 2,722 on the ``phy_tx`` paths. Note that a path counted as needed may hold more hold cells than it needs, because a cell is counted as needed when the path fails without all of its hold cells.

Worst slack with and without the hold cells of each class (ps). ``func`` and ``shift`` give the same figures for every class but the reset ports, which only ``shift`` times:

======================================  ================  ================  ================  ================
class                                   sign-off FF       sign-off TT       sign-off SS       ``budget-layout``
                                                                                              FF
======================================  ================  ================  ================  ================
scan shift between strip registers      +21.4, -28.1      +35.9, -23.8      +58.8, -9.4       +21.4, -28.1
scan ports                              +33.5, -22.3      +63.3, -23.7      +100.5, -30.9     +33.5, -22.3
to partition pins                       +53.0, +36.6      +88.2, +65.1      +146.0, +111.0    +27.8, +10.3
from partition pins                     +69.1, +48.8      +100.5, +74.2     +155.4, +101.1    +55.8, -29.0
ring                                    +15.5, -24.5      +29.6, -27.5      +58.7, -7.7       +15.5, -24.5
fabric ports                            +13.8, -39.6      +30.9, -42.2      +56.5, -53.3      +13.8, -39.6
reset ports (``shift``)                 +24.2, -40.4      +45.4, -47.1      +83.1, -35.4      +24.2, -40.4
other                                   +30.7, +5.8       +49.5, +14.6      +81.2, +28.7      +30.7, +5.8
======================================  ================  ================  ================  ================

By the stage whose repair inserted them:

=======================  ==================  ==================  ==================  ===================
stage                    sign-off needs      budget view only    layout margin only  no reading needs it
=======================  ==================  ==================  ==================  ===================
tree                     1,401, 116.9 um2    19, 1.4 um2         364, 23.0 um2       318, 18.7 um2
global route             615, 45.8 um2       49, 3.9 um2         182, 13.7 um2       3,667, 280.8 um2
detailed route           677, 39.5 um2                           239, 13.9 um2       372, 22.1 um2
=======================  ==================  ==================  ==================  ===================

The areas are those of the final cells. The repairs' logs (``tools/logs/sru_top_hold_repair.txt``) show how each stage spent its cells in its own timing. The tree stage started at -53.1 ps over 1,323 endpoints and stopped at +10.0 ps. The global route stage started at -6.5 ps over 900 endpoints, had every endpoint above zero after 3,023 cells and inserted 1,490 more to reach its margin. The repair after detailed routing started with five endpoints under its margin, the worst at +6.6 ps, and still inserted 1,288 cells. Those 1,288 answered only the margin in the flow's own timing, although 677 of them lie on paths that sign-off needs some hold cells on.

The FF readings need the most cells. Of the 632 scan cells that sign-off needs, all 632 are needed at FF, 597 at TT and 48 at SS. The 1,983 fabric cells are needed at all three corners of the trace, whose port delays at TT and SS count from other registers than sign-off's (Against sign-off).

Scan shift
----------

Sign-off needs hold cells on 180 links between neighbouring strip registers (632 cells, 49.0 um2) and on one link from a scan port. Each link is read once, in the sign-off reading where it is worst without its hold cells (ps, minimum, median and maximum over the links):

=======================================  ======================
figure                                   180 strip links
=======================================  ======================
skew as the hold check takes it          +37.9, +50.9, +54.0
skew midway between early and late       +1.6, +14.2, +17.2
launch clock to ``SI`` without hold      34.4, 37.3, 59.0
cells (clock-to-output and wire)
required time less capture clock         -2.8, +10.8, +11.3
links whose two registers share a leaf   0
=======================================  ======================

The bare path from the launching register's clock to ``SI`` is longer than the hold check's own requirement on every link, so every one of the 180 would pass with no skew. The need therefore comes from the skew between clock leaves, and mostly from the 5% early and late derates on the parts of the two clock paths that they do not share: the capturing register's clock arrives only 1.6 to 17.2 ps later midway between early and late, but 37.9 to 54.0 ps later as the check takes it. No needed link has its two registers on the same leaf. The partitions' clock insertion plays no part, since no hold cell lies on a scan path across partitions.

Two changes would remove this need. A chain order that keeps neighbouring registers on one leaf, or on leaves that branch late in the tree, leaves the derates little clock path to act on, because the removed pessimism then covers nearly all of it. A lock-up latch on each leaf-crossing link holds its data for half a clock period (5 ns in ``shift``, 470 ps in ``func``, which times the scan inputs too) and removes the need outright. On these 180 links a latch (DLLx1, 0.219 um2 in the platform's LEF) would take 39.4 um2 against the 49.0 um2 of hold cells that sign-off needs there. Neither change was tried.

Port paths
----------

The other cells that sign-off needs lie on port paths, and they have the same cause. An input port launches at its minimum input delay of 0 after the clock of the register that the port delays count from, a register near the mean arrival. The capturing registers are clocked later than that register, so each path's need is its skew, read as the scan links are read above (ps):

==================================  =====  =====  ====================  ====================  ==================
links                               paths  cells  skew as checked       skew midway           bare path
==================================  =====  =====  ====================  ====================  ==================
``fab_tx_flit`` to ``input_slot``   720    1,983  +38.1, +48.2, +71.4   +19.5, +23.6, +36.2   18.8, 28.9, 67.9
ring inputs                         43     73     +34.4, +35.1, +45.5   +17.5, +18.1, +24.0   24.8, 35.5, 42.4
``rst_n`` in ``shift``              1      3      +45.0                 +23.5                 20.0
``scan_in`` port                    1      2      +56.4                 +23.3                 48.6
==================================  =====  =====  ====================  ====================  ==================

Minimum, median and maximum over the paths, each in its worst sign-off reading. Every fabric and ring path would pass with no skew. The reset path is short as well as skewed. These needs follow from the constraints, which put the outside register's clock at the mean arrival, and not from the layout's view of the partitions.

The ``phy_tx`` cells
--------------------

The 2,722 cells on the paths from the partitions' ``phy_tx`` pins to the ``phy_tx`` ports (200.2 um2) keep +48.8 ps without their hold cells in every sign-off reading and +22.2 ps in ``budget-layout`` at FF. The fast budget view takes about 27 ps from these paths, and they still keep more than the repair's margin. 2,476 of them came from the global route stage, whose repair started at ``phy_tx_valid[3]``, at -6.5 ps in its own timing with 900 endpoints in violation (``tools/logs/sru_top_hold_repair.txt``).

A probe that was not committed timed the global route stage's database after its repair with the same script, in the layout's timer, with the stage's own constraints (``4_cts.sdc``, with the library name of its ``set_driving_cell`` lines dropped so that it reads at FF), the fast budget view and placement estimates. The ``phy_tx`` paths kept at least +3.6 ps without their hold cells there, below the 10 ps margin. This suggests that the repair bought them against the global-route estimates and its margin, where the extracted wires of the routed top show that no check needs them. That stage's global-route estimates themselves were not read, so the suggestion is not confirmed.

Against sign-off
----------------

The trace's worst hold slack equals sign-off's at TT and SS in both modes (+24.4 and +39.0 ps). At FF it reads +13.8 ps in ``func`` and +11.8 ps in ``shift``, where sign-off reads +14.2 and +12.6 ps. The difference lies in the register that the port delays count from. At FF the stand-alone timer picks ``u_dispatch.hold_flit[223]`` for the core clock and ``u_reset.module_ring_reset_n[7]`` for the ring clock, where sign-off's own constraints name ``hold_flit[66]`` and ``module_ring_reset_n[0]``. In the trace's FF session the early clock of the trace's registers comes 0.3 ps (core) and 0.8 ps (ring) before that of sign-off's, the same amounts as the differences in worst slack, so the trace's port paths are that much pessimistic at FF. The registers differ at TT and SS too (``u_row_scheduler.row_seq[84]`` and ``row_aligned[5]`` for the core clock, against sign-off's ``u_dispatch.input_slot[0].flit[72]`` and ``flit[74]``), and the difference in their arrivals was not measured there. Why the two timers pick different registers was not examined.

The platform's own register libraries leave the clock gates' arcs conditional, and with ``scan_en`` held at 1 the gated registers then get no rising clock, so their scan paths have no hold check. A first ``shift`` reading with those libraries found 4,623 hold cells on no hold path. The trace therefore reads sign-off's copies of the register libraries (``CHECK_LIBERTY``), as sign-off does. ``make checks``' flat timing in ``shift`` still reads the platform's libraries and was not examined for the same effect.

How the figures were made
-------------------------

::

   make -j3 FLOW_CORES=1 trace-hold TRACE_BUILD=.../build TRACE_NAME=release-e333632 \
     TRACE_SIGNOFF=.../build/signoff/sru_top_eco TRACE_FINAL=eco_status/6_final \
     TRACE_BUDGET_VIEW=.../build/sru_top/budget_views/sru_module_slow.lib

The defaults suit a build of the top without the functional ECO: ``TRACE_SIGNOFF`` is the build's ``signoff/sru_top`` and ``TRACE_FINAL`` is ``base/6_final``. The readings, their logs, the stage tables, ``tables.txt`` and ``cells.tsv`` (one line per cell, with its class, stage, need and slack without hold cells in every reading) go to ``build/trace/TRACE_NAME/hold``. With three jobs on a shared machine the whole target took 19 minutes 24 seconds, over the 15 minutes aimed at, almost all of it in the path searches (4,011 a reading, one for each run of hold cells in series). An earlier run of the same readings by a version of the scripts that differed only in its reports gave the same tables and ``cells.tsv``.

The script stopped with an error on two bad inputs: a budget view folder that does not exist (``error: cannot read .../sru_module_fast.lib``), and a reading whose table lost a column on one line (``unparsed line``) or a reading left out (``lacks the readings budget-layout-slow``).

Release 1.2
-----------

The same trace ran on the top of the release run of release 1.2 (commit 4f38554), whose layout keeps its 10 ps of hold margin as clock uncertainty, so its layout readings time hold with 18 ps of uncertainty where sign-off's have 8:

::

   make -j3 FLOW_CORES=1 trace-hold TRACE_BUILD=.../build TRACE_NAME=release-1.2 TRACE_FINAL=eco/6_final \
     TRACE_BUDGET_VIEW=.../build/sru_top/budget_views/sru_module_slow.lib

It took 11 minutes 24 seconds. Its worst slack in each sign-off reading equals sign-off's at FF, TT and SS in ``func`` and is 0.3 to 0.7 ps worse in ``shift``.

======================================  =====  ========  ======  ============  ==================  ==================
class                                   cells  area um2  tree    global route  sign-off needs      no reading needs
======================================  =====  ========  ======  ============  ==================  ==================
scan shift between strip registers      1,062  64.4      958     104           83, 5.9 um2         6, 0.3 um2
scan ports                              8      0.6       4       4             4, 0.3 um2          4, 0.3 um2
to partition pins                       66     4.3       30      36                                34, 2.2 um2
from partition ``rx_align``             145    9.9       70      75                                72, 4.5 um2
from partition ``rx_out``               199    12.0      146     53                                172, 10.2 um2
ring (ports and ring clock)             57     4.5       51      6             49, 4.0 um2
fabric ports                            1,688  130.6     1,460   228           1,462, 117.4 um2    223, 13.0 um2
reset ports                             3      0.3       3       0             3, 0.3 um2
other                                   10     0.6       7       3                                 10, 0.6 um2
total                                   3,238  227.2     2,729   509           1,601, 128.0 um2    521, 31.1 um2
======================================  =====  ========  ======  ============  ==================  ==================

No hold cell stands behind a PHY output, and the routed stage inserted none. Of the 1,637 cells that sign-off does not need, 600 serve the layout's 18 ps of uncertainty alone (all on scan links between strip registers), 444 the layout's margin over it, 72 the budget view (53 alone, 19 with the layout's constraints) and 521 no reading. The ``rx_out`` and ``rx_align`` cells that no reading needs stand where the fast view moves the partition outputs, which the budget check needs in part (Recovery of the top's power and area).

Release 1.2, commit 60ab4e1
---------------------------

The same trace ran on the top of the release run of commit 60ab4e1, with three jobs, in 23 minutes 19 seconds beside the release's DRC seed runs:

::

   make -j3 FLOW_CORES=1 trace-hold TRACE_BUILD=.../build TRACE_NAME=release-1.2 TRACE_FINAL=eco/6_final \
     TRACE_BUDGET_VIEW=.../build/sru_top/budget_views/sru_module_slow.lib

Its first start stopped in the two layout readings at the fast corner and the one at the slow corner: the layout's constraints of this commit find the net of each output port with ``get_nets -of_objects``, which the layout's timer takes for a port and the stand-alone timer refuses ("unsupported object type Port"). ``scripts/hold_trace.tcl`` now looks such a port's net up by the port's name in the stand-alone timer and lets every other error stand, which a call with a bad filter showed. The layout readings then gave the 54 ports their pins' moves, as the layout did. The worst slack of each sign-off reading equals sign-off's but in ``shift`` at FF, where it is 0.1 ps worse (+5.2 against +5.3 ps).

======================================  =====  ========  ======  ============  ==================  ==================
class                                   cells  area um2  tree    global route  sign-off needs      no reading needs
======================================  =====  ========  ======  ============  ==================  ==================
scan shift between strip registers      1,084  65.7      952     132           89, 6.3 um2         18, 1.0 um2
scan ports                              4      0.3       3       1             3, 0.2 um2
to partition pins                       32     1.9       31      1                                 20, 1.2 um2
from partition ``rx_align``             166    11.7      69      97                                79, 5.3 um2
from partition ``rx_out``               164    10.0      127     37                                137, 8.1 um2
ring (ports and ring clock)             53     4.4       51      2             44, 3.9 um2         1, 0.1 um2
fabric ports                            1,908  143.6     1,467   441           1,465, 117.7 um2    435, 25.4 um2
reset ports                             3      0.3       3       0             3, 0.3 um2
other                                   13     0.8       2       11                                13, 0.8 um2
total                                   3,427  238.7     2,705   722           1,604, 128.4 um2    703, 41.9 um2
======================================  =====  ========  ======  ============  ==================  ==================

Of the 1,823 cells that sign-off does not need, 584 serve the layout's 18 ps of uncertainty alone (582 on scan links between strip registers), 454 the layout's margin over it, 82 the budget view (63 alone, 19 with the layout's constraints) and 703 no reading. Against the first candidate the top holds 189 more hold cells: 220 more on the fabric ports, 21 more from ``rx_align`` and 22 more on scan links between strip registers, and 35 fewer from ``rx_out`` and 34 fewer to partition pins. The global route stage inserted 722 cells, and 533 of them serve no reading; the fabric ports hold 441 of that stage's cells and 435 cells that serve no reading. The stage repairs hold on the global routes' estimate, and once the wires are extracted most of its cells are needed by no reading, as in the first candidate, whose global route stage inserted 509. Recovering them, by a repair at that stage on misses alone or by removing padding that the routed database does not need, is left to the next layout.

Release 1.4, commit 02f5056
---------------------------

The same trace ran on the top of the release run of commit 02f5056 (Release run, Release 1.4), with three jobs, beside that build's ``signoff run --release`` runs:

::

   make -j3 FLOW_CORES=1 trace-hold TRACE_SIGNOFF=build/signoff/sru_top.release

It read the flow's final database before the timing ECO (``base/6_final``), which adds no hold cell. The top holds 1,533 hold cells, all inserted by the tree stage's repair; the repairs on the global routes and after detailed routing added none.

======================================  =====  ========  ==================  ==================
class                                   cells  area um2  sign-off needs      no reading needs
======================================  =====  ========  ==================  ==================
scan shift between strip registers      687    40.3      7, 0.4 um2
scan ports                              1      0.1       1, 0.1 um2
from partition ``rx_align``             52     3.7                           20, 1.3 um2
from partition ``rx_out``               5      0.3                           4, 0.2 um2
ring (ports and ring clock)             45     3.4       43, 3.3 um2         1, 0.1 um2
fabric ports                            740    72.9      740, 72.9 um2
reset ports                             2      0.2       2, 0.2 um2
other                                   1      0.1                           1, 0.1 um2
total                                   1,533  120.9     793, 76.9 um2       26, 1.7 um2
======================================  =====  ========  ==================  ==================

Of the 740 cells that sign-off does not need, 269 serve the layout's constraints alone (268 on scan links between strip registers), 428 the layout's margin (412 on those links), 4 the budget view alone, 13 the budget view with the layout's constraints, and 26 no reading. Against release 1.2, the cells that sign-off needs at the fabric ports fell from 1,465 to 740; the skew of their links, the capture clock less the launch clock, is 22.2 to 46.5 ps in the worst sign-off reading. The cause of the fall was not traced.

Not checked
-----------

- The slack without hold cells takes out each cell's own delay and leaves the wires on either side as they are. Without the cell those wires would be one, driven by the cell before it, so the figures are close but not exact.
- A cell is needed when its path fails without all of its hold cells. How many cells of a needed path could go was not worked out, and taking out the unneeded cells of one path can change the timing of another through the loads on shared nets.
- Each cell is read through its worst path only. A cell on a net that fans out to several endpoints serves them all, and only the worst one is named.
- The budget view was read at FF only with sign-off's constraints, and the typical corner has no budget view. The layout's constraints were read at FF with both views and at SS with the budget view.
- Readings use sign-off's extraction and not the flow's own at each stage. Apart from the one probe above, the stages' estimates were not read, and the state before each repair was not kept by the flow.
- The lock-up latches and a new chain order were reasoned from the figures above and not laid out or timed.
- The port-delay registers differ from sign-off's at every corner (above). At FF that moves the port paths by less than 1 ps, and at TT and SS it was not measured.
- Paths through the partition's views include its SRAM paths, which rest on the SRAM's typical-only view, so those slacks are estimates.
- The trace writes tables and does not judge, so it has no case in ``tests/cases``.
