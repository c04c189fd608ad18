Recovery of the top's power and area
====================================

Release 1.2 lays the top out again from the RTL that now holds the refused-mask change, with the partition and the top's outline, partition places and pins as released. The trace of the repair against the budget views (``runs/sru_top_budget_repair.rst``) found SLVT cells and area that the top spent without need, and the hold trace (``runs/sru_top_hold_trace.rst``) found that sign-off needs 2,693 of release 1.1's 7,903 hold buffers. This record gives the plan, each attempt with what it changed and gained, and the release run's figures against release 1.1.

Targets
-------

==============================  ===============================  ===================================================================
target                          bar                              reason
==============================  ===============================  ===================================================================
SLVT cells of the top           at most 2,953 (8.2%)             the count before the budget views (release run of 28b597d)
cell area of the top            at most 4,015.1 um2              the area before the budget views (same run)
power at TT                     under 329.34 mW                  release 1.1
hold buffers of the top         at most 4,043                    release 1.1's 7,903 less the 3,860 behind partition outputs, which
                                                                 the first hold trace found needed by no sign-off reading
sign-off, flat timing, budgets  positive, met, met               unchanged from release 1.1
==============================  ===============================  ===================================================================

The SLVT and hold bars are in ``make checks-slvt-sru_top``, and the area and power bars are goals of the top's sign-off configuration.

Plan
----

The plan was written after the trace of release 1.1 and a first layout of the changed RTL with the released flow, and before the runs that aim at the targets:

==================  ===========================  ==========================================  ==========================================
stage               partition views              repair and margin                           cells the repair may choose
==================  ===========================  ==========================================  ==========================================
synthesis           real, slow                   none                                        LVT, RVT and SLVT (flops and clock buffers
                                                                                             LVT)
global placement    budget, slow and fast        timing-driven placement and its buffering   as synthesis
resizing            budget, slow and fast        slew and load repair                        as synthesis
clock tree          budget, slow and fast        setup to 0 ps, hold to 10 ps                as synthesis, and the RVT delay cells for
                                                                                             hold
global route        budget, slow and fast        setup to 0 ps on failing paths alone,       as synthesis, and the RVT delay cells for
                                                 hold to 10 ps                               hold
detailed route      budget, slow and fast        setup to 0 ps and hold to 10 ps on          as synthesis, and the RVT delay cells for
                                                 extracted wires, constraints read again     hold
timing ECO          budget, slow and fast        setup to 5 ps by threshold swaps            another flavour of the same cell
recovery            budget, slow and fast        SLVT to LVT on paths with over 10 ps,       LVT for an SLVT cell of the same footprint
                                                 setup mended by threshold swaps
==================  ===========================  ==========================================  ==========================================

Every stage was to estimate its wires from the extraction rules. Sign-off, flat timing and the budget check read the real views. Each attempt was judged at placement and after the tree stage from the stage tables, and the layouts that got that far were read through their hold classes and, where they were candidates, by sign-off's timing and the budget check.

Attempts
--------

Each attempt is a layout of the top from synthesis with the partition of release 1.1, in a build of its own or again in the build of the run before (runs 9 and 13 kept the placement of the run before, since the stamps of the stages after the floorplan did not yet hold the budget views). Runs 11 and 12 are two ways on from run 10. Cells, area, SLVT cells and hold buffers are the top's own standard cells in the final database (``make trace-stages``), taps and fill left out. Sign-off figures are the sign-off command's ``slack`` check alone, and the budget check is ``make checks-budgets-v2`` on that run's parasitics.

====  ====================================================  ======  =======  ======================  =======  ==========================================
run   change                                                cells   area     SLVT cells, before and  hold     read
                                                                    um2      after recovery          buffers
====  ====================================================  ======  =======  ======================  =======  ==========================================
0     release 1.1 flow on the changed RTL                   37,256  4,143.2  5,132                   8,939    sign-off +8.7 and +13.3 ps, 329.06 mW
1     repair on the global routes on failing paths alone,   36,593  3,924.7  3,226                   8,287    GRT estimate of the clock 47 ps late
      delay cells for hold at global and detailed route
2     estimates from the extraction rules, recovery stage   34,003  3,728.4  2,596 and 346           5,240    sign-off +8.6 and +9.1 ps, 326.72 mW
3     tree stage's clock wires from the rules too           34,404  3,733.7  2,214 and 353           5,620    stage tables
4     fast view keeps every output's real clock-to-output   31,919  3,566.9  2,711 and 151           2,965    budget check: ``scan_in`` setup -74.7 ps;
                                                                                                              1,558 pins moved
5     pins at their released places (three runs, the last   33,172  3,665.0  2,982 and 243           4,276    pins unchanged
      drawing each pin's own shape)
6     hold misses alone before routing, margin once on      33,261  3,669.7  2,976 and 275           4,369    stage tables
      the extracted wires
7     hold margin as 10 ps of uncertainty, every repair     31,772  3,599.6  2,125 and 189           2,533    sign-off +15.1 and +3.7 ps, 326.62 mW;
      at -0.1 ps                                                                                              budget check misses five groups
8     ring pins held in both views                          none                                              setup -2,281 ps at the tree stage
9     outputs moved again, ring pins in the fast view,      33,809  3,713.3  2,699 and 189           4,699    sign-off +13.0 and +7.7 ps; budget check:
      recovery leaves the scan and ring inputs' cones                                                         ``ring_in`` setup -246.9 ps
10    PHY outputs keep their real clock-to-output           32,207  3,613.7  2,694 and 197           3,106    stage tables
11    fast view moves ``ring_rst_n`` alone of the ring's    32,293  3,607.7  2,612 and 286           3,254    sign-off +14.9 and +13.9 ps; budget check:
      pins                                                                                                    ``ring_in`` setup -56.2, ``ring_out`` hold
                                                                                                              -17.1 ps
12    fast view holds each ring link once, at its ring      32,488  3,619.4  2,605 and 261           3,451    sign-off +11.2 and +4.2 ps; budget check:
      output                                                                                                  ``ring_out`` setup -15.8 ps at the port
13    ring output ports' hold taken back in the layout's    32,276  3,607.1  2,608 and 234           3,238    sign-off +12.6 and +9.3 ps; budget check:
      constraints (after a run with the sign turned)                                                          ``ring_in`` setup -95.9 ps
14    slow view holds each ring link once, at its ring      none                                              setup -2,574 ps at the timing ECO
      input
15    a ``ring_clk`` leaf of its own for each partition     32,102           2,147 and 237           3,120    sign-off +9.9 and +13.3 ps; clock balance
      pin (run 13 otherwise)                                                                                  met; budget check: ``scan_out`` setup
                                                                                                              -5.6 ps at partition 7
16    output ports driven by a partition get the fast       32,422  3,629.8  2,161 and 250           3,427    sign-off +11.5 and +5.3 ps; clock balance
      view's move of their pin back for hold                                                                  and budget check met
====  ====================================================  ======  =======  ======================  =======  ==========================================


What each attempt found
~~~~~~~~~~~~~~~~~~~~~~~

The first layout of the changed RTL with the released flow (run 0) repeats release 1.1's figures: 5,132 SLVT cells, 4,143.2 um2 and 8,939 hold buffers. Its stage tables place most of the SLVT cells and area at the global route stage, whose stock repair began at -65.3 ps on ``tx_in_flit`` of partition 7 and sized 6,974 cells, 2,584 of them to another flavour, and whose hold repair inserted 5,789 plain BUFx2 and BUFx4 cells, as the stage sets the platform's dont-use list again and bars the delay cells that the tree stage frees.

Run 1 gave the global route stage a repair of its own that sizes only failing paths and pads hold with the RVT delay cells: 218.5 um2 less area and 1,906 fewer SLVT cells. It also showed why that stage repaired at all. The same path, timed at the three stages, put the reference register's clock at 278.4 ps after the tree (placement estimates), 325.2 ps on the global routes and 278.7 ps extracted, and partition 7's clock pin at 126.7, 143.5 and 121.8 ps. The global routes' estimate, which takes the platform's wire values, thus made the strip's deep clock branches 30 ps later against the partitions' shallow ones than extraction does, and the repairs there bought setup on the ``tx_in`` paths and hold behind the PHY outputs against skew that is not there.

Run 2 set the extraction rules for every stage's estimates (``tools/sru_top_parasitics.tcl``). The two clock arrivals then read 504.7 and 246.1 ps at placement and 504.0 and 245.9 ps on the global routes at the slow corner, and the routed setup before repair came to -6.1 ps where run 1 read -42.2 ps. Run 2 also added the power recovery after the timing ECO, which took 2,250 SLVT cells to LVT. Run 3 dropped the tree stage's own clock wire value, which switched the rules off again for that stage (message EST-0324).

Run 4 kept the partition outputs' real early clock-to-output in the fast view, since the first hold trace found the 3,860 hold buffers behind partition outputs needed by no sign-off reading. It halved the hold buffers, but the top's pins had moved: 1,558 of 3,736 pins stood elsewhere than in release 1.1, as the pin placer follows the new cell placement within each pin's region. Run 5 draws every pin with its released shape (``flow/sru_top/pins_released.tcl``, ``make checks-pins-sru_top``). Two of its three layouts used ``place_pin``, which cannot draw the 914 M3 pins whose shape lies one unit further on one side of its centre, so the last draws each pin's rectangle. With the pins back, the hold buffers rose to 4,276, above the bar.

A probe of run 5's global-routed database showed where they came from. The PHY outputs that carried hold buffers read 40 ps of hold slack or more at every stage, and a hold repair with a margin of 10 ps on a database whose every end met that margin still inserted 174 buffers for 218 ends that it read as narrow for coupling (message RSZ-9495). The router pads such ends whenever its margin is zero or more, and sign-off does not time coupling. Run 6, which repaired only misses before routing and the margin once after, moved the padding to the routed stage (4,369). Run 7 kept the 10 ps margin as clock uncertainty in the layout's constraints, 18 ps with the constraints' 8 ps, and gave every repair a margin of -0.1 ps: 2,533 hold buffers, with sign-off's hold at +3.7 ps, on the reset bypass path from ``rst_n`` in ``shift``, which the flow read 6 ps better than sign-off.

Run 7 missed the second budget set in five groups, which release 1.1 met: hold at ``rx_align`` (-37.7 ps), ``ring_out`` (-4.3 ps) and ``ring_rst_n`` (-23.4 ps), and setup at ``ring_in`` (-13.2 ps) and at the first partition's ``scan_in`` (-96.0 ps). The budget check holds each partition output's early side to the budget's lower bound, which only the fast view's move of the outputs puts before the repair, so the first hold trace's count of buffers that no reading needs was wrong for these outputs: release 1.1 met their bounds through the budget view and the coupling padding. The views leave the ring's pins at their real timing, and the scan link between partitions is held at the scan output alone, so the first partition's scan inputs, which the scan ports drive, are held by nothing.

Run 8 held the ring's pins in both views, which holds each ring link between neighbouring partitions to the sum of both ends' slack and left setup 2,281 ps short at the tree stage. Run 9 moved the outputs in the fast view again, moved the ring's pins in the fast view alone, and kept the recovery away from the cones of the partitions' scan and ring inputs. Every group but ``ring_in`` then met its budgets, and ``ring_in`` missed setup by 246.9 ps with or without the recovery, since the ring links carried 364 hold buffers for the sum of both ends' hold slack. Run 10 kept the PHY outputs' real early clock-to-output, because they drive the top's PHY ports directly and the budget's lower bound of -30 ps asks nothing of them (their budget hold read +23.4 ps in run 7 without padding): 3,106 hold buffers.

Run 15 started again from the tree stage of run 13's build with each partition's ``ring_clk`` pin on a clock leaf of its own, as its ``clk`` pin is (``flow/sru_top/clock_tree_finish.tcl``). Every partition's ring registers then came within 23.4 ps of the strip's at SS and 17.1 ps at FF, and the ring links into partitions 3 to 5, whose hold padding had answered partition 4's late ring clock, met their ``ring_in`` budgets (+11.1 ps). The budget check then missed setup at partition 7's ``scan_out[4]`` by 5.6 ps: the pin drives the level's ``scan_out[9]`` port, and a delay cell of 63 ps sat between them for a hold check that sign-off reads with the real clock-to-output. The fast view lowers the early clock-to-output of each scan output by 51 to 72 ps, since it holds the scan link between neighbouring partitions once, at the output; the last partition's scan outputs drive ports instead, and nothing gave their ports that move back, where the ring output ports had a fixed 85 ps for theirs. Run 16 writes each pin's move beside the fast view, and the layout's constraints give every output port that a moved pin drives, alone or through buffers, its pin's move as hold output delay: 54 ports, the 49 ring outputs with 46.4 to 81.7 ps and the five scan outputs with 51.2 to 72.2 ps. Run 16 laid the top out from synthesis, since the settings changed, and met every budget group, the clock balance, the SLVT and hold-buffer bars and the pins. It took 189 more hold buffers than run 13, as the ring output ports now get their pins' own moves rather than 85 ps.

Release run
-----------

The release run of commit 60ab4e1 laid the top out as run 16 did, and its stage tables equal run 16's. The first candidate, the release run of commit 4f38554, laid it out as run 13 did and missed the budget check and the clock balance check (Release run). Release 1.1 against both, each from its release run (sign-off figures from each run's top sign-off, the ECO'd top for release 1.1, and the project's checks):

=====================================  ====================  ==============================  ==============================
figure                                 release 1.1           first candidate, 4f38554        release 1.2, 60ab4e1
=====================================  ====================  ==============================  ==============================
SLVT cells of the top                  5,163 (14.1%)         234 (0.7%), 2,608 before        250 (0.8%), 2,161 before
                                                             recovery                        recovery
cell area of the top                   4,148.4 um2           3,609.5 um2                     3,629.8 um2
top's own cells, placed                36,519                32,331                          32,422
hold buffers                           7,903, 579.6 um2      3,238, 227.2 um2                3,427, 238.7 um2
repair buffers (``rebuffer``)          7,953, 637.2 um2      8,720, 530.0 um2                8,669, 537.9 um2
slew buffers (``load_slew``)           1,332, 143.4 um2      1,192, 91.0 um2                 1,153, 89.9 um2
power at TT, all                       329.34 mW             326.28 mW                       326.33 mW
top's own switching power              14.23 mW              13.41 mW                        13.43 mW
top's own internal power               9.73 mW               7.54 mW                         7.57 mW
top's own leakage power                0.071 mW              0.013 mW                        0.012 mW
top's clock power                      1.93 mW               1.87 mW                         1.88 mW
sign-off setup, SS                     +10.2 ps              +12.6 ps                        +11.5 ps
sign-off hold, FF                      +12.6 ps (``shift``)  +9.3 ps (``shift``), +14.0 ps   +5.3 ps (``shift``), +13.6 ps
                                                             (``func``)                      (``func``)
flat setup, SS                         +18.9 ps              +20.8 ps                        +19.4 ps
flat hold, FF                          +6.8 ps               +7.6 ps                         +3.8 ps (``shift``), +7.6 ps
                                                                                             (``func``)
wire length                            880,575 um            869,554 um                      865,434 um
=====================================  ====================  ==============================  ==============================

Power is an estimate, since it rests on the SRAMs' typical-only model, and the partitions' 305.31 mW are the same in all three. The worst budget slack of each port group against the second budget set, setup and hold, in either mode:

=============  ====================  ==============================  ==============================
group          release 1.1           first candidate, 4f38554        release 1.2, 60ab4e1
=============  ====================  ==============================  ==============================
phy_rx         +30.2, +28.5 ps       +34.8, +24.3 ps                 +35.2, +24.3 ps
phy_tx         +55.4, +51.1 ps       +102.0, +20.9 ps                +100.0, +17.0 ps
ring_in        +20.0, +33.0 ps       -95.9 (partition 4), +20.1 ps   +17.8, +24.1 ps
ring_out       +31.1, +12.9 ps       +34.1, +13.1 ps                 +32.0, +14.4 ps
ring_rst_n     +50.6, +55.0 ps       +39.3, +39.3 ps                 +78.7, +39.0 ps
rst_n          +64.8, +25.7 ps       +32.6, +24.6 ps                 +26.6, +25.3 ps
rx_align       +11.5, +35.9 ps       +19.4, +42.2 ps                 +17.0, +30.5 ps
rx_out         +32.0, +54.8 ps       +31.3, +33.0 ps                 +27.9, +32.2 ps
scan_in        +19.1, +26.5 ps       +27.3, +27.6 ps                 +33.9, +17.3 ps
scan_out       +10.3, +30.2 ps       +12.7, +20.4 ps                 +33.9, +27.9 ps
tx_in          +71.3, +26.5 ps       +17.5, +37.6 ps                 +24.7, +37.0 ps
tx_row         +50.5, +30.6 ps       +41.0, +28.8 ps                 +41.5, +29.2 ps
=============  ====================  ==============================  ==============================

Every recovery target is met in the release run of 60ab4e1: 250 SLVT cells (at most 2,953), 3,629.8 um2 of cells (at most 4,015.1), 326.33 mW (under 329.34) and 3,427 hold buffers (at most 4,043), with sign-off setup and hold positive at both corners, flat timing met in both modes at SS and FF, and every port group of every instance met against the second budget set. The clock balance check passed at both corners: every partition's registers of both clocks stand within 26.0 ps of the strip's at SS and 16.8 ps at FF, where partition 4's ``ring_clk`` registers stood 65.9 ps late in the first candidate.

Against the first candidate the top holds 189 more hold buffers and 20.3 um2 more cell area, and its sign-off hold fell from +9.3 to +5.3 ps and its flat hold from +7.6 to +3.8 ps, both on the reset bypass path from ``rst_n`` in ``shift``, which the layout's own timing reads a few picoseconds better than sign-off (run 7). The ring output ports now get their pins' own moves in place of a fixed 85 ps, and the ring links into partitions 3 to 5 meet their ``ring_in`` budgets, as partition 4's ring clock is no longer late.

Not checked
-----------

- The attempts' sign-off figures come from ``--only`` runs of the timing checks, and only the release run ran every check.
- The hold trace's first count of buffers that no reading needs took the budget check's lower bounds as met by the layout alone; for ``rx_align``, ``rx_out`` and the ring they are met only through the fast view's move, which the trace did not read as a check.
- The ring links between neighbouring partitions were held by the views in three ways (both ends, the fast view alone, one end in the slow view), and each left a ring budget missed while partition 4's ring clock was late. With the ring clock's leaves set right (runs 15 and 16) the fast view's way meets every ring budget, but a constraint of the layout that bounds each link between both ends' budgets was not written, so the ring links' budgets rest on the clock tree as well as on the views.
- The router's padding for coupling was read from its messages and its effect on the count. Coupling was not timed.
