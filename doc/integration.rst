Integration notes
=================

``sru_top`` is delivered as one hard block for one die-to-die port of the I/O die. The die holds four of them, one for each compute die, and all four are the same block with the same views. The block joins the die's fabric on its north edge to the PHY modules that abut its south edge, and it is configured over a 48-bit control ring. This page tells the chip team how to place the block, what it needs at its boundary, and which views it hands over. Its ports and their behaviour are specified in Interface. Its structure, floorplan and budgets are in Specification.

Placement in the die
--------------------

The block stands at the die edge with its south edge against the PHY row. Its PHY ports lie straight below each partition's PHY pins, so the PHY modules abut the block with no routing between them. The fabric port is in the middle of the north edge, which faces the die's fabric. The control ring enters on the west edge of the block's upper strip and leaves on its east edge.

The block holds eight partitions. Its size follows from the partition's die and the strip's height through the formulas in Specification, Floorplan. The floorplan has so far been run at six modules only, where the die is 334.152 by 197.640 um. At eight modules the formula gives a width of 444.744 um (estimate), and the height waits for a floorplan run at that count, since the strip may grow. The size and the pin positions are final only once the LEF view has been built. The views are made for the ``R0`` orientation only. Another orientation of the whole block needs the PHY abutment and the supply checked again.

The block routes signals on M1 to M7. M8 and M9 carry its supply mesh over its whole area, so the die cannot route signals over the block. All signal pins are on the block's edges.

Supplies
--------

The block has one supply domain, VDD and VSS, with no power switches or level shifters. Supply enters through the die's bumps, which are taken as a 40 um checkerboard of VDD and VSS over the whole block, each modelled as a 16 um feed on M9. The block's static IR drop is checked against bumps at those positions, with the checkerboard centred on the block, so the die must keep that bump pattern over the block and place the block on the bump grid as the check assumed. A shift against the grid needs the top's IR check run again.

The drop inside the block is limited to 2.5% of the supply per rail, shared between its levels as Specification, Power derives. The package's drop and the die's drop outside the block are not part of it. The partition's sign-off puts one partition at 38.03 mW with the workload run's activity, of which 31.50 mW is its four SRAM macros (Runs, Sign-off of the partition). That figure is an estimate, since the macros have a typical view only. The top's own power has not been measured, so the block's total is pending.

Clocks
------

======================  ==========  ==============  =========================================
clock                   edge        function mode   shift mode
======================  ==========  ==============  =========================================
``clk``                 north       1.0625 GHz      100 MHz
``ring_clk``            west        200 MHz         100 MHz, asynchronous to ``clk``
======================  ==========  ==============  =========================================

The two clocks are asynchronous to each other in both modes. The block's views time every port from its clock pin, with the block's own clock insertion delay included. The die's clock tree must balance the fabric's registers against the block's registers by that delay, because the block's port budgets count from the mean clock arrival at its registers. The block is timed with 30 ps of setup uncertainty and 8 ps of hold uncertainty on both clocks, and the die's jitter and residual skew at the pins must fit within them.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous to their clocks. The block synchronizes each once and releases its logic a fixed number of edges later (Interface, Resets). Every reset inside the block is synchronous, so a domain's clock must run while its reset is asserted. A reset must be low across at least two rising edges of its clock to be captured. Either reset can be asserted alone at any time.

After a core reset the block sends markers and idle rows only, and ``fab_tx_ready`` rises after a marker from the far end has arrived (Interface, Resets). Transmit therefore waits for the far die's SRU to leave its core reset and send markers. When both ends are reset together, both send markers and both become ready. In this version a core reset of the far die alone, during traffic, loses up to a marker period of this die's flits without notice (Specification, Open findings, P1), so the chip's software should stop the fabric's traffic on both dies before it resets one core. ``test_mode`` must be low in function, because it bypasses the reset synchronizers.

Boundary timing
---------------

The block's ports are timed with the budgets below, which are the specification's limits for ``sru_top``. The die must meet them from outside. Each budget is the share of the cycle that the die takes, counted from the mean clock arrival at the block's registers.

======================================  ========  =================  ================
ports                                   mode      input delay (ns)   output delay (ns)
======================================  ========  =================  ================
``fab_*``                               func      0 to 0.425         0 to 0.425
``phy_*``                               func      0 to 0.330         0 to 0.330
``ring_in_*``, ``ring_out_*``           func      0 to 2.5           0 to 2.5
all ports                               shift     0 to 4.0           0 to 4.0
======================================  ========  =================  ================

The lower bounds of zero are the hold budgets. An input may change no earlier than the clock edge at the block's registers, and a register of the die that captures an output may need no hold beyond that edge. Each input is timed with a ``BUFx2_ASAP7_75t_L`` driving it and each output with a load of 4 fF.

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

The block has ten scan chains, each on one clock. Chains 5 to 9 pass through the partitions in series, entering partition 0 and leaving the last partition before they reach ``scan_out``.

=======  ==============  ================================================================
chain    clock           contents
=======  ==============  ================================================================
0 to 3   ``clk``         the top's own flip-flops
4        ``ring_clk``    the top's own flip-flops
5 to 8   ``clk``         partition chains 0 to 3 of every partition, in module order
9        ``ring_clk``    partition chain 4 of every partition, in module order
=======  ==============  ================================================================

Each partition has five chains, 0 to 3 on ``clk`` and 4 on ``ring_clk``. The stages of the synchronizers and the reset synchronizers are on no chain. ``test_mode`` bypasses the reset synchronizers, so that the tester controls the resets from the pins. ``scan_en`` selects shift and also enables the clock gates. In shift the tester drives ``clk`` and ``ring_clk`` at 100 MHz, asynchronous to each other.

In the RTL the scan outputs are driven low, and the chains exist only in the netlist after stitching. Chain lengths are given in the netlist view once the chains are stitched.

Hand-off views
--------------

The Makefile builds every view from the project's own checkout. The partition's GDS, LEF and Liberty views have been built for its sign-off (Runs, Sign-off of the partition). None of the block's own views has been built yet.

==========  ==============================================================================  =========
view        content                                                                         state
==========  ==============================================================================  =========
GDS         ``sru_top`` with its partitions merged, and ``sru_module`` alone                partition built
LEF         abstract of ``sru_top`` with pins, obstructions and supply pins                 pending
Liberty     timing model of ``sru_top`` at SS 0.63 V 100 C and at FF 0.77 V 0 C             pending
netlist     Verilog of both levels after routing, with the scan chains stitched             pending
SPEF        parasitics of each level at each corner                                         pending
SDC         constraints of ``sru_top`` for ``func`` and ``shift``, and both versions of     pending
            the partition's constraint set
slack       flat slack at each partition boundary, with the partition in every position     pending
==========  ==============================================================================  =========

The SRAM macros have a typical timing view only, so the block's timing closure, and with it the Liberty views, rests on estimates for the macros. For simulation at die level, the block's RTL is used with the project's model of the SRAM macro.
