Flat timing of the top across both levels
=========================================

``make checks-flat-MODE-CORNER`` times the top with every partition as its netlist (``scripts/flat_timing.tcl``, in the stand-alone timer), from the final netlists and extracted parasitics of both levels' sign-off runs: the top's sixth whole run (``sru_top_signoff.rst``) and the partition's third (``sru_module_signoff.rst``). Each partition instance reads the partition's parasitics by ``read_spef -path``. The constraints are the top's committed ones, read with the tree built, so the port delays count from the mean clock arrival of all registers, the partitions' included (430.3 ps at the slow corner, against 426.1 ps for the top's own registers, which sign-off takes). ``make checks-clocks-sru_top-CORNER`` (``scripts/clock_arrival.tcl``) takes the clock arrivals from the same files.

The layout's timer still refuses the partition's parasitics for an instance name that holds brackets (``[ERROR STA-0276] read_spef -path: no instance partition[0].u_module``), with the brackets escaped in three ways, and reads the same file for an instance renamed without them. The stand-alone timer therefore runs flat timing.

Result
------

=====  ======  ==============  ==============
mode   corner  worst setup     worst hold
=====  ======  ==============  ==============
func   slow    +33.9 ps        +28.2 ps
func   fast    +231.6 ps       +10.7 ps
shift  slow    +5,176.0 ps     +28.2 ps
shift  fast    +5,571.0 ps     +10.7 ps
=====  ======  ==============  ==============

All four runs pass. The worst setup path of the function mode runs from ``fab_tx_valid[2]`` into the row scheduler's ``new_row[1]``, as in sign-off, which reads it 6.6 ps better because its port delays count from the top's own registers. The worst hold path lies in the top's scan chain, from ``u_row_scheduler.tail[14]`` to the scan input of ``tail[13]``. The worst hold at a partition port is +15.9 ps, at the PHY inputs of partition 4, where sign-off reads +9.7 ps by the partition's fast view. The partition's own hold is +11.1 ps at the fast corner, so no partition path loses hold in flat timing beyond the margin that review finding R11 asks for.

Worst setup slack at the slow corner, function mode, in ps, at each partition's pins by interface (``build/checks/flat/func/slow/ports_func_slow.tsv``):

============  ======  ======  ======  ======  ======  ======  ======  ======
interface     m0      m1      m2      m3      m4      m5      m6      m7
============  ======  ======  ======  ======  ======  ======  ======  ======
phy_rx_*      68.7    89.9    95.2    72.2    101.8   96.0    92.0    86.3
phy_tx_*      340.6   342.1   337.1   335.4   329.3   336.9   338.8   345.6
ring_in_*     4121.4  4093.1  4089.8  4094.3  4077.4  4089.6  4090.2  4087.8
ring_out_*    4093.1  4089.8  4094.3  4077.4  4089.6  4090.2  4087.8  2185.9
ring_rst_n    4212.0  4214.5  4185.7  4120.4  4127.8  4215.8  4179.1  4149.0
rst_n         356.2   353.6   291.0   339.6   355.3   307.1   319.4   309.6
rx_align_*    105.8   108.6   122.5   102.7   115.2   105.8   132.4   113.6
rx_out_*      117.9   114.6   87.2    95.1    98.4    124.7   126.0   156.0
scan_in       394.5   487.4   483.3   494.4   474.2   463.5   483.8   493.4
scan_out      487.4   483.3   494.4   474.2   463.5   483.8   493.4   475.4
tx_in_*       96.6    105.9   156.6   141.5   128.8   117.6   95.8    97.7
tx_row_*      409.0   398.0   350.3   400.6   343.7   213.4   241.2   235.1
============  ======  ======  ======  ======  ======  ======  ======  ======

Worst hold slack at the fast corner, function mode, in ps (``build/checks/flat/func/fast/ports_func_fast.tsv``):

============  ======  ======  ======  ======  ======  ======  ======  ======
interface     m0      m1      m2      m3      m4      m5      m6      m7
============  ======  ======  ======  ======  ======  ======  ======  ======
phy_rx_*      25.9    25.6    22.6    24.1    15.9    20.5    19.8    21.6
phy_tx_*      72.1    69.1    73.4    75.0    74.0    70.1    70.9    70.9
ring_in_*     73.7    82.1    83.0    78.8    77.0    84.9    81.7    81.7
ring_out_*    82.1    83.0    78.8    77.0    84.9    81.7    81.7    85.3
ring_rst_n    94.3    96.4    111.2   129.7   121.0   94.0    115.4   126.0
rst_n         67.2    72.9    99.0    70.3    67.7    92.5    81.6    82.3
rx_align_*    147.1   115.0   83.1    88.8    129.5   118.1   130.6   151.3
rx_out_*      179.4   163.2   131.7   111.7   93.3    105.4   131.4   145.5
scan_in       27.8    91.0    90.9    84.5    87.8    99.7    90.7    91.5
scan_out      91.0    90.9    84.5    87.8    99.7    90.7    91.5    82.4
tx_in_*       143.2   118.0   112.7   75.9    101.7   129.6   162.9   163.3
tx_row_*      67.8    69.4    88.8    73.0    77.5    79.7    71.8    67.6
============  ======  ======  ======  ======  ======  ======  ======  ======

``scan_en`` and ``test_mode`` have no timed path in the function mode, which holds them by case analysis. The slack at every port of every instance, in both modes and at both corners, is in the four ``ports_MODE_CORNER.tsv`` files that the runs write, and ``make handoff`` copies them.

The PHY inputs keep the least setup slack of the partition ports, 68.7 ps in partition 0 under the second budgets. The end partitions 0 and 7 and the centre partitions 3 and 4 keep 68.7 to 101.8 ps there, so one partition netlist meets its budgets in every position.

Clock balance
-------------

The clock check takes each partition's registers, midway between their early and late arrival, against the mean of the top's own registers, and each SRAM clock pin against the registers that feed it, with a bar of 30 ps.

==================================  =============================  =============================
figure                              slow corner                    fast corner
==================================  =============================  =============================
top's registers on clk              415.9 to 434.5 ps, mean 426.1  226.9 to 239.0 ps, mean 233.8
a partition's registers on clk      skew 26.8 ps, insertion 182    skew 17.6 ps
partitions against the top, clk     -1.1 to +11.6 ps               +3.8 to +11.2 ps
partitions against the top, ring    -9.0 to -1.5 ps                within the bar
SRAM clock pins against feeders     -20.1 to -47.6 ps, two misses  -13.2 to -25.4 ps
verdict                             FAIL, 16 of 80 items off       PASS, 80 items
==================================  =============================  =============================

The partitions' registers are balanced with the strip's at both corners. The 16 misses are two SRAM pins of the partition, repeated in its eight instances: the write clocks of the transmit FIFO's two SRAMs (``u_tx_fifo.u_memory.u_high/wclk`` at -41.1 ps and ``u_low/wclk`` at -47.6 ps), which arrive ahead of the 539 staging registers that feed them. The partition's own clock check fails on the same two pins (2 of 8 items at the slow corner). The tree stage had moved one leaf copy for both clock pins of an SRAM to the mean of all the partition's registers, and the staging registers behind their clock gate are clocked some 40 ps after that mean. Sign-off's timing of the partition passes these paths, with +61.1 ps of setup at the slow corner, so the miss costs margin and not function. The miss stands in ``signoff/pending`` as ``clock_balance_sru_module`` and ``clock_balance_sru_top``.

A trial partition that clocked each SRAM pin by a leaf copy of its own, moved to the mean late arrival of that pin's feeding registers, passed the partition's clock check at both corners. Its top left partitions 1 and 7 without a delaying copy, 37.5 and 32.2 ps ahead of the strip's mean at the slow corner, and its sign-off failed on a DRC marker, so it was not landed (``sru_top_signoff.rst``, seventh run).

On the layouts with the protocol rules
--------------------------------------

``make checks`` ran on the views of the partition's fourth and the top's eighth sign-off runs (commit eda977b), with the partition's netlist and parasitics in all eight places:

=========  ======  ===================  ==================  ==========================================================
mode       corner  setup                hold                worst path
=========  ======  ===================  ==================  ==========================================================
func       slow    +38.2 ps             +21.7 ps            setup in partition 6, deframer marker flag to its marker counter
func       fast    +241.5 ps            +5.2 ps             hold from ``scan_in[1]`` to a dispatch slot's scan input
shift      slow    +5,226.6 ps          +24.0 ps            hold in partition 0, CRC error counter to its snapshot's scan input
shift      fast    +5,597.0 ps          +8.9 ps
=========  ======  ===================  ==================  ==========================================================

The partition alone, timed with its own constraints, reads +30.1 ps setup at SS and +8.9 ps hold at FF. The clock check reads every partition's registers within 30 ps of the strip's at both corners, worst partition 6 at -27.0 ps at SS, whose ``clk`` pin is driven at 209.1 ps against 223 to 232 ps for the others, and every SRAM pin within 12.3 ps of the registers that exchange data with it. The worst flat hold, +5.2 ps at the fast corner in the function mode, lies on the scan input of a dispatch slot, which the function mode holds still. The per-pin tables against both budget sets are in Partition port budgets.
