Floorplan, grid and IR drop of the top
======================================

The top's floorplan, pins and power grid were built by ``make sru_top-floorplan`` and checked by ``make sru_top-ir``, which solves the static drop of the grid on the floorplan with the bumps as the only sources. The partition's own abstract did not exist for the first runs, so they used a stand-in under the build folder: a LEF of the partition's die of then (57.24 by 114.48 um) with its pins on the edges that the interface specification gives and its supply pins as M6 straps at the partition grid's pitch, and a timing view made from the partition's first port budgets. The last runs used the partition's own LEF, the final one after the partition had shrunk to 50.76 by 101.52 um. The floorplan follows the partition's abstract by itself, so only its figures moved. Four threads.

Floorplan
---------

==================================  ==============================  ==============================
item                                partition 50.76 by 101.52 um    partition 57.24 by 114.48 um
==================================  ==============================  ==============================
die                                 334.152 by 197.640 um           375.192 by 210.600 um
partition pitch                     55.296 um (32 steps)            62.208 um (36 steps)
channels between partitions         4.536 um, five of them          4.968 um, five of them
west and east margins               3.456 um                        3.456 um
partition row                       y = 8.64 to 110.16 um, all R0   y = 8.64 to 123.12 um, all R0
strip                               y = 112.32 to 196.56 um         y = 125.28 to 209.52 um
taps in the strip                   2,041 taps, 624 end caps        2,198 taps, 624 end caps
==================================  ==============================  ==============================

The steps are of 1.728 um, the strip has 312 rows across the full width, and the core margin is 1.08 um in both.

Partition origins lie on a 1.728 um grid in x and an 8.64 um grid in y, the least common multiples of the site width and the track pitches of M2 to M7, so every partition pin falls on a track of the top. The PHY ports were placed straight below their partition pins, and none needed moving to a track. Rows exist only in the strip; the band below it and the channels hold a placement blockage and no rows, because a channel row of 5 um would carry no tap.

Strip height
------------

About 1,536 signals cross the strip's middle: the three 256-bit input slots on their way to every partition, and the merge's two halves on their way to the centre. M2 is left to the cells' pins and local wiring. M4 and M6, the other horizontal layers up to M7, give 1/0.048 + 1/0.064 = 36.5 tracks per um of height. With half of them for the crossing buses, the rest going to local wiring, the grid's via stacks and the global router's reserve, the strip needs 1,536 / (36.5 x 0.5) = 84.2 um, which is 312 rows of 0.27 um (84.24 um). A share of 40% would give 105 um and a share of 60% 70 um.

Power grid
----------

The strip has M1 and M2 rails, joined by via stacks to M7 straps of 0.544 um, a pair every 10.8 um. M8 and M9 carry straps of 1.6 um at 1.0 um spacing, a pair every 5.2 um, over the whole die. Over each partition a macro grid joins its M6 supply pins to the M7 straps (cut pitch 0.078 um), and M8 to M9 vias use a cut pitch of 0.114 um.

The bumps stand on a 40 um checkerboard centred on the die, 23 for VDD and 22 for VSS on the larger die and 16 of each on the final one. Each 16 um pad feeds the M8 and M9 crossings of its own net below it, 213 and 210 points on the larger die and 144 and 150 on the final one. The same points are the sources of sign-off's IR check (``signoff/sru_top.bumps.toml``, which ``make sru_top-bumps`` writes). The load is a planning density of 1.8 W/mm2, the measured ASAP7 case that the design review scaled from: 11.80 mW at each partition's pins and 56.56 mW over the strip, 127 mW in all, on the larger die, and 9.28 and 50.34 mW on the final one. The partitions' own runs will replace this figure. The strip's cells are not placed at the floorplan, so for the solve alone its 12,232 cells are set down evenly along the rows, each with an equal share.

=================================================  ===============  ==============
run                                                VDD worst drop   VSS worst drop
=================================================  ===============  ==============
strip 1.08 um above the partitions, load on taps   7.32%            2.02%
strip 2.16 um above the partitions, load on taps   2.63%            1.81%
load on the taps alone, not the end caps           1.40%            0.89%
final partition width, tracks aligned, on taps     0.76%            0.66%
cells spread evenly, M7 pair every 5.4 um          0.44% (3.08 mV)  0.76% (5.29 mV)
cells spread evenly, M7 pair every 10.8 um         0.91% (6.39 mV)  0.81% (5.66 mV)
the same on the partition's own LEF                0.89% (6.23 mV)  0.77% (5.38 mV)
partition of 50.76 by 101.52 um, die 334 by 198    0.90% (6.28 mV)  1.01% (7.03 mV)
=================================================  ===============  ==============

The first run failed on VDD. Its worst points were the end caps of the strip's lowest rows, whose rails had no via stacks: the grid keeps the core's vias about 2 um clear of a macro, and the strip started 1.08 um above the partitions. The strip now starts 2.16 um above them. The first runs hung the strip's power on its well taps, the only cells placed then. The second put a share on every end cap at the die's west and east edges and overloaded the rails there, so the end caps were left out, but even a tap carries the load of 25 um of row at one point. The last two runs spread the strip's own cells evenly instead, which is nearer to a placement. The first three runs used an earlier stand-in 58.32 um wide, on a die of 377.1 um.

The M7 straps were halved after the trial placement, to free horizontal tracks (``sru_top_trial_placement.rst``). That doubled the VDD drop, whose worst points lay at the die's east edge, 7 um past the last VDD strap, and it still met the top's share of 2.0% with a margin of 1.1 points. On the final die the worst drop is on VSS, 1.01%, with the smaller die's 32 bumps. Most of the strip reads 2.3 to 3.3 mV, and the partitions' pins 2.0 to 2.5 mV.

Eight partitions
----------------

The module count went from six to eight, the count whose total comes nearest the planned 130,000 cells, and the floorplan was made again from the same scripts, which find the partitions by query and size the die from their count. ``make sru_top-place`` built it from a clean checkout of commit 6c7a2bd (RTL at commit db537a7) with the partition's views of 13:15, and again at commit bf917cf, whose rails' via stacks take a wider V6 cut pitch. ``make sru_top-floorplan-check`` passed all 8 items on both placements.

==================================  ==============================
item                                eight partitions
==================================  ==============================
die                                 444.744 by 197.640 um
partition pitch                     55.296 um (32 steps)
channels between partitions         4.536 um, seven of them
west and east margins               3.456 um
partition row                       y = 8.64 to 110.16 um, all R0
strip                               y = 112.32 to 196.56 um
taps in the strip                   2,669 taps, 624 end caps
bumps, VDD and VSS                  22 and 22
feed points, VDD and VSS            204 and 198
==================================  ==============================

The strip keeps its height of 84.24 um. The signals that cross its middle are the three input slots and the merge's two halves, whose widths do not follow the module count, so the derivation above holds for eight partitions as for six. The row grows by two pitches, which puts each end instance 55 um further from the strip's centre than at six.

The bump sources in ``signoff/sru_top.bumps.toml`` were written again from this run's grid. On the floorplan grid, with 9.28 mW at each partition's pins and 67.11 mW spread over the strip's 14,891 cells, the worst drop is 0.87% (6.12 mV) on VDD and 0.89% (6.24 mV) on VSS, against the top's share of 2.0%. With the wider V6 cut pitch it is 0.88% (6.17 mV) and 0.90% (6.30 mV). Sign-off's own check, at the workload's power of 318.6 mW with the partitions' own runs, read 1.65% (11.6 mV) on the layout before that (``sru_top_signoff.rst``).

The worst setup slack at each partition's pins after detailed placement, from ``make sru_top-run SCRIPT=flow/sru_top/budget_report.tcl STAGE=3_place`` with ideal clocks and placement wires, is lowest at the two end instances. The marker report ``rx_align_*`` keeps +12.4 ps at m0 and +15.4 ps at m7 against +40 to +117 ps in between, and the dispatch ``tx_in_*`` +54.8 to +94.0 ps at m5 to m7 and m0. Every other interface keeps over +100 ps. The routed slacks at the pins are those of flat timing (``sru_top_flat_timing.rst``).

Not yet checked
---------------

The floorplan figures rest on a planning power density. Current density has not been judged.
