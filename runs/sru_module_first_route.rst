First route of the partition
============================

The partition was first carried from detailed placement through the clock tree, global and detailed routing, fill and GDS with ``make sru_module-final``, on the floorplan of the trial placement (57.24 by 114.48 um) and the RTL after the staging depth of 4 (8,475 cells at synthesis). It was then run through the whole sign-off, ``signoff run signoff/sru_module.toml -j 4 --out build/signoff/sru_module``, which took 16.5 minutes.

Layout
------

The SRAM clock pins were taken off the clock net before the tree and joined to the leaf net whose buffer stood nearest to them afterwards. Hold was repaired to 6 ps at the clock tree and global route stages. The grid had 0.12 um M5 straps and 0.288 um M6 straps, each pair every 5.4 um.

======================  =========================================================
figure                  value
======================  =========================================================
clock tree              266 to 271 ps of insertion at the slow corner, 4.6 ps of skew, by the tree builder's estimate
global route            no overflow, tightest spot at 97% in front of the skew buffer's pins
detailed route          no violation after 5 iterations
final slack (flow)      setup +53.5 ps, hold +6.5 ps, on extracted wires
======================  =========================================================

Sign-off
--------

Setup (+55.8 ps), placement, grid, LVS, routing, DRC, electrical, constraints and equivalence passed. The hold slack was +5.2 ps, at the fast corner from ``scan_in[2]`` to ``u_tx_staging.entry[3].data[199]``, below the 6 ps that flat timing takes back.

::

    FAIL  clocks       14 of 16 items passed, 526 s
            fail slew/func/TT: 76.052 ps (at most 60), u_tx_staging.head_select[0]$_SDFFE_PP1P_/CLK; 67 of 2839 pins over
    FAIL  crossings    1 of 2 items passed, 144 s
            fail unlisted/func: 98 crossings with no [[crossing]] entry
    FAIL  structure    5 of 6 items passed, 41 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    ERROR power        0 of 1 items passed, 415 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL cycle 36: first beat after a core reset on module 0 is not a marker

The 67 slow clock pins were the registers on the four leaves that also drove an SRAM's two clock pins, 50 fF for each SRAM. The crossings were the counter snapshot's request, acknowledge and held word, which had no entries yet. The bench failed on the RTL as well, because the transmitter did not yet send a marker as its first beat, so power and IR drop could not be judged. The flow's own static analysis, at the slow corner with a default activity, read 1.09% of drop on VDD and 1.13% on VSS, against the partition's 0.5%. Its largest currents were 1 mA in single vias from M5 to M6 above the CRC logic.

Changes
-------

===========================  ==============================================  ==============================================
item                         first route                                     change
===========================  ==============================================  ==============================================
SRAM clock                   pins on the nearest leaf                        a copy of that leaf's buffer at the SRAM's pins
hold margin                  6 ps after the tree and at global route         8 ps, and again after detailed routing
grid                         M5 0.12 um and M6 every 5.4 um                  M5 0.216 um, both every 2.7 um
crossings                    none listed                                     synchronizer and qualified entries
===========================  ==============================================  ==============================================

A second sign-off of that layout with these changes passed clocks (largest slew at the typical corner within 60 ps), crossings and DRC, and raised hold to +10 ps in the flow. Its ``rtl`` check found 563 registers whose next state differed from the RTL, because the transmitter's marker change had landed after the netlist was synthesized, so the layout was built again from the new RTL. The floorplan check then read a start utilization of 41.8%, and the die was made smaller, as the partition's sign-off record describes.
