Trial placement of the partition
================================

The partition RTL at commit 88d28aa went through the whole partition flow up to detailed placement on the designed floorplan, with scan flip-flops and stitched chains, by ``make sru_module-place``. The figures below come from ``make sru_module-run SCRIPT=flow/sru_module/placed_report.tcl STAGE=3_place`` and the CI checks (``make sru_module-ci``), with the flow at commit c081ecc and four threads.

Result
------

====================================  =============================================================
figure                                value
====================================  =============================================================
synthesis                             11,307 cells, 4,919 flip-flops, 3,296.4 um2
placed cells                          13,221 (taps and end caps aside), 696 SLVT (5.3%)
placed area                           3,851 um2, 62% of the core with taps and SRAMs
worst setup slack                     +64.0 ps (TNS 0)
worst hold slack                      +15.7 ps, slow corner, ideal clocks
trial global route                    0 overflow, 29.4% of the M2 to M6 tracks, 148.6 mm of wire
scan chains                           1,192, 1,192, 1,192 and 1,193 flip-flops on ``clk``, 146 on ``ring_clk``
scan enable                           buffer tree of 234 cells to 4,942 SE pins, 2 loads on the port's net
equivalence                           placed netlist equal to the RTL (equivalence check, scan_en held at 0)
early sign-off                        SIGNOFF PARTIAL, lock, placement, sdc, constrained and exceptions pass
floorplan check                       all 23 items pass
====================================  =============================================================

The trial aimed at a worst setup slack no worse than -47 ps, 5% of the period, so the floorplan and settings stand. From a clean checkout at commit bb9cdd3 with an empty home folder and the partition's design description (``designs/sru_module.json``, not yet committed then) copied in, ``make sru_module-ci`` took 44 s to detailed placement and the equivalence proof, and 4 minutes 13 s in all, of which the early sign-off run took 2 minutes 22 s.

Worst paths
-----------

All eight worst endpoints of ``clk`` are registers of the deframer's CRC check, ``u_rx_deframer.computed_crc[*]``, fed from ``u_rx_deframer.plain_data[*]`` or ``beat_predicted`` through 8 to 13 cells.

::

    u_rx_deframer.plain_data[58]$_DFF_P_/QN  (SDFHx1_ASAP7_75t_R)   118.5  118.5
    rebuffer1515/Y                           (INVx1_ASAP7_75t_SL)    79.2  197.6
    _17328_/Y                                (AO32x1_ASAP7_75t_R)    84.1  281.7
    _17330_/SN                               (FAx1_ASAP7_75t_R)     143.6  425.4
    _17332_/SN                               (FAx1_ASAP7_75t_R)     119.8  545.1
    _17338_/SN                               (FAx1_ASAP7_75t_L)     115.3  660.4
    _17340_/Y                                (XOR2x1_ASAP7_75t_R)    61.6  722.1
    _17341_/Y                                (XOR2x1_ASAP7_75t_R)    49.5  771.6
    _17368_/Y                                (XOR2x1_ASAP7_75t_R)    42.2  813.8
    u_rx_deframer.computed_crc[2]$_DFF_P_/D  required 877.8, slack +64.0

Synthesis builds the CRC parities as trees in which full adders serve as three-input XOR gates, and three of them in a row take 380 ps. The path has margin at this stage, and the clock tree and routing will take part of it. Paths into the SRAMs have +194 ps and out of them +287 ps. The ring's paths are bounded by its 2.5 ns budgets and have over 1.8 ns to spare, and the handshake's crossings have 747 ps under their 941 ps bound.

Congestion
----------

The trial global route found no overflow after three extra iterations. Its tightest spot (44.5 to 46.7 um, 66.1 to 68.4 um) lies in front of the skew buffer's pin edge, at 98% of what detailed routing can fill.

Not yet checked
---------------

Hold at the fast corner, clock skew and the SRAM clock pins' balance against their registers need the clock tree, which this run does not build. Nothing was routed, so there is no DRC count. The scan chains were traced by the floorplan check but not shifted in simulation.
