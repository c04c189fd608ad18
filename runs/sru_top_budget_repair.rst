Repair of the top against the budget views
==========================================

Since commit 8db3b64 the top's layout flow times the partitions through budget views, in which each pin's setup check or late clock-to-output is moved by the partition's own slack at that pin (Port budgets of the partition, The top held to the budgets). Its timing at a partition pin is then the slack against the second budget set, and its repair holds the strip's side of every port to that set. Synthesis, sign-off and flat timing keep the real views. Against the release run of commit 28b597d, the release run of 8db3b64 raised the top's SLVT share from 8.2% to 14.2% and its cell area by 3.2%, and lowered flat timing's worst setup slack from +26.8 to +18.8 ps. This record traces both changes through the two top flows.

The two builds
--------------

The build of the 28b597d layouts was recognised from its own files. Its top flow read the partition's real views at every stage and wrote no budget views, and its sign-off report holds the figures that the 28b597d release run recorded in ``runs/signoff.csv`` (4,015.13 um2 of cells, +13.5 ps of setup, +14.7 ps of hold), with flat timing at +26.8 ps. It was built in the main work tree after commit 34c8690, which differs from 28b597d in records alone. The other build, which has budget views and a failing top sign-off report, is a working build of 8db3b64 and was not used. The 8db3b64 figures below come from that commit's release run.

Both builds hold the same partition (netlist, views and parasitics equal, the SPEF files differing only in their date line) and the same synthesized top netlist and floorplan constraints. Every difference below therefore comes from the top's layout flow.

Result
------

=====================================  ================================  ================================
figure                                 28b597d                           8db3b64
=====================================  ================================  ================================
SLVT cells of the top                  2,953 of 35,830 (8.2%)            5,163 of 36,470 (14.2%)
cell area of the top                   4,015.1 um2                       4,143.4 um2 (+128.3)
hold buffers                           6,924, 551.6 um2                  7,903, 579.6 um2
setup slack, sign-off                  +13.5 ps                          +10.2 ps
setup slack, flat timing               +26.8 ps                          +18.8 ps
worst flat path                        ``u_row_scheduler.upcoming_width  ``fab_tx_valid[1]`` to
                                       [1]`` to ``new_row[17]``          ``u_row_scheduler.tail_steps[8]``
=====================================  ================================  ================================

The SLVT cells were added mostly by the repair at the clock tree stage and by timing-driven global placement, and the area mostly at the global route stage, on the paths from the strip's dispatch registers to the partitions' ``tx_in`` pins and from the partitions' ``rx_out`` and ``rx_align`` pins to the merge, aligner and mask registers. The budget views made these paths tight by 30 to 85 ps at the tree stage, against +35 ps or more with the real views. That slack was mostly slack against the budgets. Through the real views the worst path of every SLVT cell on a partition path keeps at least +78.7 ps, and all 4,631 of them taken to LVT together cost the real timing only six aligner endpoints, at -5.8 ps at worst. The flat path lost its slack indirectly. The tree stage's repair, which worked on the partition paths and stopped short of its target, left the fabric inputs of the row scheduler at +2.2 ps instead of +22.0 ps, with three of their last cells in LVT, and the tree built on the new placement clocks the capturing register 13.8 ps earlier against flat timing's reference.

Stage by stage
--------------

Cells, area and SLVT cells of the top's own standard cells after each stage, read from each stage's database (taps, fill and the partitions left out):

==================  =======  =======  =========  =========  ==============  ==============
stage               cells    cells    area um2   area um2   SLVT            SLVT
                    28b597d  8db3b64  28b597d    8db3b64    28b597d         8db3b64
==================  =======  =======  =========  =========  ==============  ==============
floorplan           15,692   15,686   2,464.0    2,463.1    207 (1.3%)      149 (0.9%)
global placement    27,784   27,610   3,260.1    3,233.6    810 (2.9%)      1,628 (5.9%)
resizing            29,459   29,267   3,390.3    3,370.7    1,324 (4.5%)    2,040 (7.0%)
clock tree          29,963   30,415   3,526.2    3,525.4    615 (2.1%)      2,880 (9.5%)
global route        35,326   35,182   3,986.1    4,087.8    2,953 (8.4%)    5,056 (14.4%)
detailed route      35,830   36,470   4,015.1    4,143.4    2,953 (8.2%)    5,088 (14.0%)
ECO                 35,830   36,470   4,015.1    4,143.4    2,953 (8.2%)    5,163 (14.2%)
==================  =======  =======  =========  =========  ==============  ==============

Of the 2,210 more SLVT cells, 1,549 arise at the clock tree stage and 876 at global placement. The other stages nearly cancel (floorplan -58, resizing -102, global route -162, detailed route +32, ECO +75). At the tree stage the earlier run's repair swapped 737 SLVT cells out and 277 in. The new run's swapped 764 out and 1,531 in. The repair's log shows the difference (``tools/logs/sru_top_budget_repair.txt``). The earlier repair started at -101.2 ps on 90 endpoints, met its own target after three steps and resized 25,241 cells in all, 12,486 of them by threshold flavour, and the stage's report after it read +22.0 ps. The new one started at -171.3 ps on 402 endpoints and stayed between -31.0 and -23.7 ps on ``u_aligner.realigns[30]``, with about 120 endpoints below its own target, for thirty steps. It ended with that target unmet, having resized 16,692 cells, 8,837 of them by flavour, and the stage's report read +2.2 ps.

Of the 128.3 um2, 102.5 arise at the global route stage, whose repair sized 4,327 cells up against 2,727 before (the existing repair buffers grew from 498 to 637 um2 at an unchanged count), and 26.6 at detailed route, whose hold repair inserted 1,288 buffers against 504, starting at ``scan_out[6]``, whose early clock-to-output the fast budget view lowers. The other stages net -0.8 um2.

The SLVT cells by the worst path through each in the final top under the budget views, and that path's slack in 8db3b64 under both views (ps):

===========================  =======  =======  ====================  ====================
paths                        28b597d  8db3b64  budget views,         real views,
                                               min and median        min and median
===========================  =======  =======  ====================  ====================
to partition ``tx_in``       2,001    2,752    +67.3, +160.3         +124.5, +225.2
from partition ``rx_out``    279      1,157    +22.9, +141.5         +111.8, +262.9
from partition ``rx_align``  302      552      +9.6, +46.0           +78.7, +146.6
between strip registers      244      328      +47.2, +165.2         +47.2, +165.2
from ``fab_tx_valid``        124      203      +14.9, +33.7          +14.9, +33.7
from partition ``phy_tx``    0        105      +46.9, +52.1          +235.5, +290.0
to partition ``tx_row``      2        58       +52.3, +104.8         +330.5, +464.2
other partition pins         0        7        +58.2 or more         +398.6 or more
no timed path                1        1
===========================  =======  =======  ====================  ====================

The ``tx_in`` paths start at the dispatch registers (``u_dispatch.input_slot[*].flit``), the ``rx_out`` paths end at the merge registers and the ``rx_align`` paths at the aligner and mask control. The stage after which each cell stayed SLVT places 785 of the new run's ``tx_in`` cells and 394 of its ``rx_out`` cells at the clock tree stage, against 42 and 31 before, and 228 of its ``rx_align`` cells at global placement, against 72. The ``phy_tx`` cells come from detailed route (34) and the ECO (71), whose flavour swaps (199 cells) ended at the ``phy_tx_data`` ports. At global placement, whose timing-driven passes read the same views and saw a worst slack of -388 ps against -249 ps before, the new SLVT cells lie on the ``rx_align`` (228 against 72), ``tx_in`` (121 against 12) and ``rx_out`` paths (87 against 9).

Why the paths were tight
------------------------

The slow budget view raises the late clock-to-output of ``rx_out`` by 87.6 to 226.7 ps and of ``rx_align`` by 65.0 to 253.0 ps, and the setup check of ``tx_in`` by 27.8 to 127.1 ps and of ``tx_row`` by 197.0 to 414.8 ps. The second budget set was derived with 30 ps of margin from the layouts before 28b597d, and the strip's side of seven port groups grew by more than that in the 28b597d build (Port budgets of the partition, Second set derived again), so the views turn that growth into misses. Timed after its tree stage with placement estimates, the 28b597d layout reads the following worst slack in each group of endpoints (the path named is the worst one through the budget views):

=====================  ======================================================  ==========  ==========
endpoints              worst path through the budget views                     budget      real
                                                                               views       views
=====================  ======================================================  ==========  ==========
merge registers        ``rx_out_error`` of partition 7 to ``fabric_error[1]``  -83.6 ps    +80.9 ps
mask control           ``rx_align_own[7]`` of partition 0 to ``far_mask[7]``   -67.4 ps    +91.7 ps
aligner                ``rx_align_mask[4]`` of partition 2 to ``run[3]``       -40.4 ps    +35.5 ps
``tx_row_own`` pins    ``row_own[62]`` to ``tx_row_own[6]`` of partition 7     -34.0 ps    +361.7 ps
``tx_in_flit`` pins    ``input_slot[2].flit[187]`` to partition 1              -33.3 ps    +46.6 ps
row scheduler          ``fab_tx_valid[1]`` to ``tail_steps[8]``                +22.0 ps    +22.0 ps
=====================  ======================================================  ==========  ==========

With the budget views 169 ``tx_in_flit`` pins and 98 aligner endpoints lie below +20 ps, with the real views none. No partition path there is below +35.5 ps in the real views, and the worst real path is the row scheduler's. The same endpoint ``u_merge.fabric_error[2]`` reads -81.1 ps through the budget view and +127.3 ps through the real one. So the views asked the tree stage for 30 to 85 ps on paths that had that much and more in hand, and the repair, which sizes and swaps against placement estimates, bought it with SLVT cells and larger buffers. Because the tree stage's target was never met, that stage gave no flavour back, as the earlier run's did.

How much of the flavour the final top still needs was measured by taking the SLVT cells of the partition paths to the LVT cell of the same footprint, all 4,631 at once, on the same wires:

=========================  ======================  ======================  ======================
endpoints                  budget views, as built  budget views, LVT       real views, LVT
=========================  ======================  ======================  ======================
``tx_in_flit`` pins        +67.3 ps                +23.9 ps                +61.2 ps
merge registers            +22.9 ps                -46.0 ps (31 below 0)   +46.0 ps
aligner                    +9.6 ps                 -74.1 ps (131 below 0)  -5.8 ps (6 below 0)
mask control               +11.1 ps                -17.1 ps (3 below 0)    +119.7 ps
=========================  ======================  ======================  ======================

The 2,752 SLVT cells on the ``tx_in`` paths are no longer needed even against the budgets. Those on the ``rx_out`` and ``rx_align`` paths hold those budgets, and a few of the aligner's also hold the real timing of this layout.

The 8db3b64 layout after the same stage reads +2.2 ps with either view, at the row scheduler (``fab_tx_valid[0]`` to ``table_filled[8][1]``), and +8.7 ps at the aligner with the budget views.

The flat path
-------------

Flat timing's worst path in 8db3b64 is a path of the strip alone, from ``fab_tx_valid[1]`` to ``u_row_scheduler.tail_steps[8]``. The same path in 28b597d had +42.9 ps, and the worst of its group there was +27.9 ps (``fab_tx_valid[0]`` to ``table_filled[0][0]``). Its parts in both runs, from the flat timing reports of the trace (ps):

==========================================  ========  ========  ========
part                                        28b597d   8db3b64   change
==========================================  ========  ========  ========
clock at the port delays' reference         492.5     468.6     -23.9
input delay                                 425.0     425.0
port to the register's data pin             381.1     391.7     +10.6
clock at ``tail_steps[8]``                  447.2     409.5     -37.7
uncertainty                                 30.0      30.0
setup time                                  16.6      16.4      -0.2
slack                                       +42.9     +18.8     -24.1
==========================================  ========  ========  ========

The clock accounts for 13.8 ps. Flat timing counts the port delays from the register that lies nearest the mean of all registers, the partitions' included (a register of partition 1 before, one of partition 0 now). The whole tree arrives earlier in the new layout (the strip's registers at 443.4 ps on average against 472.2 ps in the clock check), and the capturing register lost 13.8 ps against that reference. The top's own timing, whose reference is a register near the mean of the strip's registers alone, sees 4.3 ps of it (+29.4 ps on this path before, +14.9 ps now). The other 9.5 ps lie between the two references, as flat timing's reference sat 13.4 ps ahead of the top's before and 3.9 ps now. The partitions' registers moved nearer the strip's mean, from 15.4 to 10.6 ps ahead of it on average in the clock check, which accounts for about 4 ps of that. The rest comes from the reference registers themselves, which lie near the means but not on them.

The data path accounts for 10.6 ps. Its first part, up to ``_28129_``, is SLVT in both runs, with another input buffer and one more inverter now, and is 1.3 ps faster. Its last six cells take 12.0 ps longer, because ``_30002_`` (AND2x2), ``_30019_`` (AO32x1) and ``_30021_`` (AO221x1) stayed LVT, where the earlier run made them SLVT at global placement and at the tree stage (``_30021_`` alone costs 7.8 ps, ``_30019_`` 3.6 ps). The nets of the path load at most 7.8 fF in either run.

The row scheduler's fabric paths are no partition paths, so the budget views do not move them. They lost their margin because the tree stage's repair stopped, as described above, with the row scheduler at +2.2 ps in both views, where the earlier run's repair ran on to +22.0 ps. Later stages repair only to zero, so the cells on this path kept their flavours, and the sign-off's worst path moved to this same path (+10.2 ps against +13.5 ps at ``fab_tx_valid[0]`` to ``table_filled[0][0]``).

How the figures were made
-------------------------

::

   make FLOW_CORES=1 trace TRACE_BUILD=... TRACE_NAME=release-28b597d TRACE_BUDGET_VIEW=.../sru_top/budget_views/sru_module_slow.lib
   make FLOW_CORES=1 trace TRACE_BUILD=... TRACE_NAME=release-8db3b64 TRACE_BUDGET_VIEW=.../sru_top/budget_views/sru_module_slow.lib
   make trace-summary TRACE_BEFORE=release-28b597d TRACE_AFTER=release-8db3b64
   make FLOW_CORES=1 trace-lvt-budget trace-lvt-real TRACE_BUILD=... TRACE_NAME=release-8db3b64 TRACE_BUDGET_VIEW=...

``make trace`` (``flow/trace.mk``) reads each stage's database with the layout's timer and writes its cells (``scripts/stage_cells.tcl``). ``scripts/repair_trace.tcl`` then times the final top with each partition view, in the stand-alone timer, with sign-off's extraction at the slow corner and the committed constraints, and the tree stage's database with each view, in the layout's timer, with the constraints that stage wrote and wires estimated from placement. It also times the flat path with the partition's netlist and parasitics in every instance, as ``make checks`` does. For every SLVT cell it finds the worst path through the cell's output. ``make trace-lvt-VIEW`` times the final top once more with the listed SLVT cells in LVT. ``scripts/repair_trace.py`` writes the tables above from those files. Both release builds were read in place and nothing was written into them. The budget views of the 8db3b64 build served both runs, since the partition is the same. The logs' repair figures are those of the flow's own runs. The hold buffers and repair buffers (instances named ``hold`` and ``rebuffer``) and the area of cells that ended in LVT or RVT were counted from the same stage tables by a one-off count that is not committed.

The trace's stand-alone timing of the final tops gives +14.4 ps (28b597d) and +14.9 ps (8db3b64) of worst setup slack with the real views, where sign-off reads +13.5 and +10.2 ps with its own reference register, and -57.4 and +6.5 ps with the budget views. Its flat figures equal those of ``make checks`` in both release runs.

Not checked
-----------

- Only SLVT cells were traced to their paths. The area that the global route stage added on cells that ended in LVT or RVT (133.7 um2 in 8db3b64, 104.9 before) has no path class.
- The state before each repair was not read, as the stages keep no database of it. The tree stage's timing above is after its repair, on placement estimates, in the trace's own session and not the flow's, and a timing of the placed database before the tree with the tree stage's constraints, by a probe that is not committed, gave worst slacks near -5 ns in both runs and was discarded.
- Why the repair stopped at -23.7 ps is taken from its log. Its internal target and the margin that it adds for wires were not examined.
- The placement of the flat path's cells and its wire delays were not compared between the runs.
- The LVT timing keeps every cell's size and the wires as built. A repair that used LVT on those paths from the start would have sized them differently.
- Hold was read only as the count and area of hold buffers. The fast corner, the typical corner and ``shift`` were not traced.
- The causal chain was not confirmed by a layout run, for example one with the budget views read only after the tree stage.
- Slacks through the partition's views include its SRAM paths, which rest on the SRAM's typical-only view with the constraints' 10% derate, so those figures are estimates.
- ``scripts/repair_trace.tcl`` and ``scripts/repair_trace.py`` trace and do not judge, so they have no case in ``tests/cases``. Each was run once on a bad input (a missing netlist, a stage table with a wrong header) and stopped with an error.

Recovery
--------

A recovery would have to keep the budget views from steering the tree and global route stages' repair, which sizes against placement estimates, for example by repairing those stages against the real views and holding the pins that still miss their budget in one late, restricted step followed by area and flavour recovery, and it would have to win back the margin of the row scheduler's fabric inputs, which are now the worst setup path in both sign-off and flat timing.
