Integration notes
=================

``sru_top`` is delivered as one hard block for one die-to-die port of the I/O die. The die holds four of them, one for each compute die, and all four are the same block with the same views. The block joins the die's fabric on its north edge to the PHY modules that abut its south edge, and it is configured over a 48-bit control ring. Its ports and their behaviour are specified in Interface, and its structure, floorplan and budgets in Specification.

The figures on this page come from the release run of release 1.4, the build of commit 02f5056 from a clean checkout (Runs, Release run): the signed-off layouts of the partition and of the top, flat timing and the budget check on the same views (Runs, Port budgets of the partition) and the scan trace of the project's checks on the same netlists. ``make integration-figures`` prints the placement, pin, clock, power and scan tables again from those views and runs, and ``make handoff`` keeps the printout with the views, so the tables can be renewed when the layouts are. Figures that rest on the SRAM's typical-only view are marked as estimates.

Placement in the die
--------------------

The block is 444.744 by 197.640 um. It stands at the die edge with its south edge against the PHY row, in the orientation ``R0`` only, for which its views were made. Another orientation needs the PHY abutment and the supply checked again. Its PHY ports lie straight below each partition's PHY pins, so the PHY modules abut the block with no routing between them. The fabric port is in the middle of the north edge, which faces the die's fabric. The control ring enters on the west edge of the block's upper strip and leaves on its east edge.

The block holds eight partitions, ``sru_module``, of 50.760 by 101.520 um each. They stand in one row, all in ``R0`` (``N`` in the layout), with their origins at y = 8.640 um and at x = 3.456 + 55.296 m um for partition ``m``:

==============  ==============  ==============  ======================================
item            figure          source          meaning
==============  ==============  ==============  ======================================
pitch           55.296 um       top's layout    partition origin to partition origin
channel         4.536 um        top's layout    between neighbouring partitions, no cells
margin          3.456 um        top's layout    west of partition 0 and east of partition 7
row             8.640 um        top's layout    above the PHY band with the port buffers
==============  ==============  ==============  ======================================

The PHY module of partition ``m`` therefore lies under x = 3.456 + 55.296 m to 54.216 + 55.296 m um. The block routes signals on M1 to M7. M8 and M9 carry its supply mesh over its whole area, so the die cannot route signals over the block. All signal pins are on the block's edges.

Pins
----

==============  =====  =====  ======  =====================  ==========================================
ports           edge   pins   layers  span (um)              notes
==============  =====  =====  ======  =====================  ==========================================
``fab_tx_*``    north  774    M3 M5   158.409 to 286.353     centre of the edge, facing the fabric
``fab_rx_*``    north  774    M3 M5   160.281 to 284.844     over the same span as ``fab_tx_*``
``clk``         north  1      M5      222.396
``rst_n``       north  1      M5      288.396
``test_mode``   north  1      M3      288.441
``scan_en``     north  1      M5      288.492
``scan_in``     north  10     M3 M5   27.657 to 306.369
``scan_out``    north  10     M3 M5   288.588 to 415.377
``phy_tx_*``    south  1,032  M3      10.305 to 406.593      129 under each partition's west half
``phy_rx_*``    south  1,032  M5      31.788 to 431.148      129 under each partition's east half
``ring_in_*``   west   49     M4      101.964 to 125.580     y, beside ``ring_clk`` and ``ring_rst_n``
``ring_rst_n``  west   1      M4      130.572                y
``ring_clk``    west   1      M4      125.676                y
``ring_out_*``  east   49     M4      94.188 to 98.796       y
==============  =====  =====  ======  =====================  ==========================================

Spans along the north and south edges are x, and along the west and east edges y, from the block's origin, as the top's layout places them.

Supplies
--------

The block has one supply domain, VDD and VSS, with no power switches or level shifters. Its supply pins are the top's mesh, on M7 to M9 (326 VDD and 328 VSS shapes in the layout). Supply enters through the die's bumps, which are taken as a 40 um checkerboard of VDD and VSS over the whole block, each modelled as a 16 um feed on M9. The mesh on M8 and M9 reaches the partitions' M6 supply pins and the strip's grid through M7 straps. The block's static IR drop was checked against bumps at those positions, with the checkerboard centred on the block, so the die must keep that bump pattern over the block and place the block on the bump grid as the check assumed. A shift against the grid needs the top's IR check run again.

The drop inside the block is limited to 2.5% of the supply per rail, shared between its levels as Specification, Power derives. The package's drop and the die's drop outside the block are not part of it.

=============  ========  ================  ==============  ============================
level          limit     static IR drop    power           run
=============  ========  ================  ==============  ============================
top            2.0%      1.684%            325.69 mW       release run of release 1.4
partition      0.5%      0.304%            38.05 mW        release run of release 1.4
block          2.5%      1.99%             325.69 mW       both
=============  ========  ================  ==============  ============================

Power is taken at the workload run's activity and counts the eight partitions (304.41 mW) in the top's figure. The SRAMs have a typical view only, and their 31.52 mW in each partition, the drop that the power causes and the block's total are estimates.

Clocks
------

======================  ==========  ==============  =========================================
clock                   edge        function mode   shift mode
======================  ==========  ==============  =========================================
``clk``                 north       1.0625 GHz      100 MHz
``ring_clk``            west        200 MHz         100 MHz, asynchronous to ``clk``
======================  ==========  ==============  =========================================

The two clocks are asynchronous to each other in both modes. The block's port budgets count from the mean clock arrival at its registers, so the die's clock tree must balance the fabric's registers against the block's registers by the block's insertion delay:

========  ======  ===========  ===============  ==================
clock     corner  block (ps)   partition (ps)   partition's view
========  ======  ===========  ===============  ==================
clk       SS      274.8        159.7            125.1 to 145.7 ps
clk       TT      207.5        116.8            93.2 to 109.0 ps
clk       FF      170.6        92.7             74.9 to 88.7 ps
ring_clk  SS      263.3        66.5             45.6 to 51.2 ps
ring_clk  TT      203.6        49.2             35.0 to 39.1 ps
ring_clk  FF      172.1        39.4             29.3 to 32.7 ps
========  ======  ===========  ===============  ==================

The block's figure is the mean arrival at the top's own registers from its clock pin, in the top's sign-off, and the partitions' registers of both clocks stand within 11.7 ps of it at the slow corner and 10.8 ps at the fast corner, inside the 30 ps that the budgets allow (Runs, Clock balance at the slow corner). The partition's figure is the mean arrival from its own pin when driven alone, in its sign-off, and its view's figures are the earliest and latest register in its Liberty view at the view's least input slew. The block is timed with 30 ps of setup uncertainty and 8 ps of hold uncertainty on both clocks, and the die's jitter and residual skew at the pins must fit within them.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous to their clocks. The block synchronizes each once and releases its logic a fixed number of edges later (Interface, Resets). Every reset inside the block is synchronous, so a domain's clock must run while its reset is asserted. A reset must be low across at least two rising edges of its clock to be captured. Either reset can be asserted alone at any time.

After a core reset the block sends 64 idle slots, then markers and idle rows only, and ``fab_tx_ready`` rises once a marker with the combined mask has gone out and the far end's markers report its receiver aligned (Interface, Resets). Transmit therefore waits for the far die's SRU to leave its core reset and align. When both ends are reset together, both send markers and both become ready. A core reset of the far die alone, during traffic, takes ready low when its first marker after the reset arrives, and the flits accepted before then are lost (Specification, Protocol rules, P1), so the chip's software should stop the fabric's traffic on both dies before it resets one core. ``test_mode`` must be low in function, because it bypasses the reset synchronizers.

Boundary timing
---------------

The block's ports are timed with the budgets below, which are the specification's limits for ``sru_top``. The die must meet them from outside. Each budget is the share of the cycle that the die takes, counted from the mean clock arrival at the block's registers.

======================================  ========  =================  ================
ports                                   mode      input delay (ns)   output delay (ns)
======================================  ========  =================  ================
``fab_*``                               func      0 to 0.425         0 to 0.425
``phy_*``                               func      0 to 0.330         0 to 0.330
``ring_in_*``, ``ring_out_*``           func      0 to 2.5           0 to 2.5
``scan_in``, ``scan_out``, core chains  func      0 to 0.2           0 to 0.2
``scan_in[4]``, ``[9]``, ring chains    func      0 to 2.0           0 to 2.0
all ports                               shift     0 to 4.0           0 to 4.0
======================================  ========  =================  ================

The lower bounds of zero are the hold budgets. An input may change no earlier than the clock edge at the block's registers, and a register of the die that captures an output may need no hold beyond that edge. Each input is timed with a ``BUFx2_ASAP7_75t_L`` driving it and each output with a load of 4 fF. ``rst_n`` and ``ring_rst_n`` are bounded to one period of their clock and have no hold check.

Inside the block the partition has two budget sets, both in the hand-off with their constraints. The first was derived from the floorplan, and the second, which the partition's sign-off includes, from flat timing as Specification, Cross-boundary paths gives. Flat timing with the partition's netlist and parasitics in all eight places leaves every partition pin at least +75.4 ps of setup (``phy_rx_data`` of partition 3) and +49.4 ps of hold (``scan_in`` of partition 0). Against the second set every pin of every instance keeps at least +12.5 ps of setup and +21.7 ps of hold in both modes, since the top's layout was repaired against views of the partition that stand for that set (Specification, Cross-boundary paths). Against the first set 12 port groups miss, by up to 165.8 ps of setup at ``rx_align`` (Runs, Port budgets of the partition). The slack at every pin of every instance, against each set, is in the hand-off.

What the integrator provides
----------------------------

==========================  ===================================================================  ===============================
item                        requirement                                                          specified in
==========================  ===================================================================  ===============================
fabric credit reaction      a credit is used within ``R_MAX`` cycles for full throughput         Interface, Fabric transmit
fabric credit count         cleared while ``fab_tx_ready`` is low                                Interface, Fabric transmit
fabric receive              three slots accepted in any cycle, with no back pressure             Interface, Fabric receive
PHY modules                 a beat in every cycle on every module, skew within the aligner's     Interface, PHY and Alignment
                            window
far end                     a link partner with the same link format, sending markers            Interface, Resets
                            after its reset
control ring                a ring master that sends and collects frames on ``ring_clk``         Interface, Control ring
module masks                ``TX_MASK`` written on either die, never below ``MIN_ACTIVE``        Interface, Masks
clocks and resets           as above, with the clocks running during reset                       this page, Clocks and Resets
test controls               ``test_mode`` and ``scan_en`` low in function                        this page, Scan
supply                      the bump pattern above over the whole block                          this page, Supplies
==========================  ===================================================================  ===============================

A fabric that reacts more slowly than ``R_MAX`` cycles loses throughput and never data. A mask with fewer than ``MIN_ACTIVE`` modules is ignored and the previous one stays in use.

The ring's node field is four bits wide, so one ring reaches 16 nodes. The block holds ``NUM_MODULES + 1`` nodes, nine at eight modules, the top first and then the partitions from module 0 upward. One ring therefore serves one block. A frame takes one ``ring_clk`` cycle for each node that it passes.

Scan
----

The block has ten scan chains, each on one clock. Chains 5 to 9 pass through the partitions in series, entering partition 0 and leaving partition 7 before they reach ``scan_out``. Chain ``5+c`` holds partition chain ``c`` of every partition in module order.

=======  ==============  ============  ==============  ==================================================
chain    clock           flip-flops    at scan_out     contents
=======  ==============  ============  ==============  ==================================================
0        ``clk``         686           as shifted in   the top's own flip-flops
1        ``clk``         687           inverted        the top's own flip-flops
2        ``clk``         686           as shifted in   the top's own flip-flops
3        ``clk``         687           inverted        the top's own flip-flops
4        ``ring_clk``    174           as shifted in   the top's own flip-flops
5        ``clk``         5,432         as shifted in   partition chain 0 (679) of partitions 0 to 7
6        ``clk``         5,440         as shifted in   partition chain 1 (680) of partitions 0 to 7
7        ``clk``         5,440         as shifted in   partition chain 2 (680) of partitions 0 to 7
8        ``clk``         5,440         as shifted in   partition chain 3 (680) of partitions 0 to 7
9        ``ring_clk``    1,168         as shifted in   partition chain 4 (146) of partitions 0 to 7
=======  ==============  ============  ==============  ==================================================

The lengths are those that the scan trace found in the signed-off netlists, and the scan shift simulation shifted each chain through its length (``make checks-scan-sru_top checks-scan-sru_module``). The kit's scan flip-flop has only an inverted output, so a chain returns its data inverted where it holds an odd number of inversions, 697, 693, 687 and 695 on chains 0 to 3 of release 1.2, where release 1.1 inverted only chains 1 and 3. The stages of the synchronizers and the reset synchronizers are on no chain. ``test_mode`` bypasses the reset synchronizers, so that the tester controls the resets from the pins. ``scan_en`` selects shift and also enables the clock gates. In shift the tester drives ``clk`` and ``ring_clk`` at 100 MHz, asynchronous to each other.

Release 1.4
-----------

Release 1.4 has the RTL of release 1.3 and lays out both levels again, so that the partitions' registers and the SRAMs' clock pins are balanced at both corners (Runs, Clock balance at the slow corner). Nothing changes at the block's pins: the outline, the partitions' places and the pins with their shapes and order are those of release 1.1 (``make checks-pins-sru_top``, 0 of 3,736 differ). The netlists, parasitics, GDS and the partition's LEF and Liberty views are new. The die's tree must balance against the new figures under Clocks: against release 1.3, ``clk`` arrives 186.5 ps earlier at SS, 128.5 ps at TT and 93.0 ps at FF, and ``ring_clk`` 110.3 ps earlier at SS, 77.6 ps at TT and 54.0 ps at FF. The block's power at TT is 325.69 mW (estimate), 2.36 mW less.

Release 1.3
-----------

Release 1.3 mends the transmit staging at five active modules and the request and acknowledge crossings across a reset of their source (Runs, Transmit staging and the crossing words), and lays out both levels again. Nothing changes at the block's pins: the outline, the partitions' places and the pins with their shapes and order are those of release 1.1 (``make checks-pins-sru_top``, 0 of 3,736 differ). The netlists, parasitics, GDS and the partition's LEF and Liberty views are new, and the die's tree must balance against the new figures under Clocks: against release 1.2, ``clk`` arrives 34.7 ps later at SS, 28.3 ps at TT and 24.1 ps at FF, and ``ring_clk`` 72.4 ps earlier at SS, 42.3 ps at TT and 27.7 ps at FF. The clock balance of the partitions against the block at the slow corner missed.

Release 1.2
-----------

Release 1.2 has the change of release 1.1 in its RTL and lays the top out again from it. Nothing changes at the block's pins: the outline, the partitions' places, the pins with their shapes and order (checked by ``make checks-pins-sru_top``, 0 of 3,736 differ), the port constraints and the partition with all of its views are those of releases 1.0 and 1.1. The top's GDS, netlist and SPEF are new, and the hand-off's top is the layout of commit 60ab4e1 as ``make handoff`` writes it. The two registers of ``STATUS`` bits 2 and 3 are now on the top's own scan chains, which hold 685 flip-flops each where chains 0 and 2 held 684, and all four now return their data inverted (Scan), and the top is equivalent to release 1.1's in function mode (``runs/sru_top_equivalence.rst``). Setup, hold, power and the partition pins' slack against both budget sets are those of the release run of release 1.2 (Runs, Release run).

The block's clock arrivals moved, so the die's tree must balance against the new figures under Clocks. Against release 1.1, ``clk`` arrives 16.8 ps earlier at SS, 11.3 ps at TT and 8.3 ps at FF, and ``ring_clk`` 33.7 ps later at SS, 18.5 ps at TT and 12.0 ps at FF. The ring clock's tree now gives each partition's ``ring_clk`` pin a leaf of its own, which puts every partition's ring registers within 23.0 ps of the block's at SS. ``ID`` is unchanged, so software can't tell releases 1.1 and 1.2 apart from the block's registers.

A first candidate of this release, commit 4f38554, was not handed off: partition 4's ``ring_clk`` registers lagged the block's by 65.9 ps and a ring budget missed.

Release 1.1
-----------

Release 1.1 changes the top by a functional ECO on the routed top of release 1.0 (Specification, Functional ECO), so that ``STATUS`` bits 2 and 3 report a refused combined mask and an own mask with fewer than ``MIN_ACTIVE`` modules (Interface, Masks). Software reads them to tell whether its ``TX_MASK`` write was taken, and whether this die's mask or the far die's refused it. ``ID`` is unchanged, so software can't tell the releases apart from the block's registers.

Nothing changes at the block's pins. The outline, the pins and their order, the port constraints, the partition and all of its views are those of release 1.0, and the ECO's sign-off found no change of ports, pins, pin order, outline, placement or clock tree cells in its frozen check. The top's GDS, netlist and SPEF are new: 49 cells in the strip, 212 nets routed again, and the two new registers on one leaf of the core clock's tree. Setup, hold, power and the partition pins' slack against the second budget set are as the release run gives them (Runs, Release run). The hand-off's top is the ECO's, as ``make handoff`` writes it at commit e333632.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` from the signed-off layouts, after ``make signoff``. It times the partition pins against every budget set first, and stops if the set in force misses or if any set's check did not run to its end.

==============  ==============================================================================  ==========================
view            content                                                                         state
==============  ==============================================================================  ==========================
GDS             ``sru_top`` with its partitions merged, and ``sru_module`` alone                 built
LEF             abstract of ``sru_module`` with pins, obstructions and supply pins              built
Liberty         ``sru_module`` at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C              built, estimates
netlist         Verilog of both levels after routing, with the scan chains stitched             built
SPEF            parasitics of each level at SS, TT and FF                                       built
SDC             ``sru_top`` for ``func`` and ``shift``, and ``sru_module`` under both budget    built
                sets, each with its budget file
slack           outside delay and slack at every partition pin of every instance under each     built
                set, and flat timing's slack at every partition port
figures         the tables of this page, from the views and runs that made them                 built
==============  ==============================================================================  ==========================

Each Liberty view of the partition is written in a session of its own with only that corner's libraries, from an SDC without driving cells. The SRAM macros have a typical timing view only, so the partition's timing closure and its Liberty views rest on estimates for the macros, and so do the block's power and IR drop. For simulation at die level, the block's RTL is used with the project's model of the SRAM macro.

Open
----

- The block has no LEF abstract and no Liberty view of its own. The die can place it from its GDS and time it flat from its netlist, SPEF and SDC.
- On the ring and the scan chains between neighbouring partitions, the second set's budgets of the two ends of one link add up to less than the period, so those links rest on the top's timing and flat timing as well as on the budgets at their pins.
- The SRAM macros have a typical timing view only, so every path through them, the partition's Liberty views, and the block's power and IR drop are estimates.
- The sign-off command's DRC draws a subset of windows. Over the release runs and further seeds it drew 52 of the partition's 66 windows, never the 14 wholly over the SRAMs, 391 of the 900 windows of the 1.0 top and of the ECO'd top, 396 of the 1.2 top's, and found no violation in them (Runs, DRC windows).
