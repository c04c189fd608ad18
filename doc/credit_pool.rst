Credit pool and staging
=======================

The transmit path's credit pool ``C0`` and each partition's staging depth ``STAGE_DEPTH`` are derived from the reference model in ``model/``. The model follows Interface (Fabric transmit, Rows and slots, Masks, Receive) and reads the common constants from ``rtl/sru_params.vh``. It runs the top's row scheduler, the credit loop and every partition's staging, mover and FIFO cycle by cycle, and the receive path flit by flit. The derivation gives ``C0`` = 27 and ``STAGE_DEPTH`` = 4.

Every figure on this page was printed by ``python3 model/derive_sizes.py``, which takes about 80 seconds, unless it is marked ``--full``. Those come from ``python3 model/derive_sizes.py --full``, which takes about three minutes and adds more mask changes and variants. The unit tests, ``python3 -m unittest model/test_model.py``, check the model against the interface's CRC and scrambler values and against the figures that set the sizes.

Reference model
---------------

==============================================================  =====================  ======================================================
part                                                            detail                 checked against
==============================================================  =====================  ======================================================
CRC-16, scrambler, data, idle and marker flits                  bit for bit            the interface's CRC values and beat 0 and 1 keystreams
row scheduler, slots, markers, masks and credits                cycle by cycle         lone-flit latency, throughput and mask changes
staging, mover, FIFO and bypass of each partition               cycle by cycle         the staging search, state for state
marker detection, descrambling, CRC check, alignment and merge  flit by flit           transmit order, CRC errors and damaged markers
staging search                                                  every reachable state  the cycle model on random fabric traces
==============================================================  =====================  ======================================================

A flit presented in cycle ``t`` is in the fabric input register at edge ``t+1`` and in its partition's staging at edge ``t+2``. The row command for the slot whose beat 0 is registered at edge ``S`` is registered at every partition at edge ``S-1``. The flit is released in cycle ``S-1``. The top returns ``min(3, C0-H)`` credits in every cycle with ready high, and a released flit no longer counts in ``H``, so its credit can leave in the release cycle. A fabric with reaction time ``R`` uses a credit of cycle ``c`` in cycle ``c+1+R``.

The mover writes staged flits into the FIFO one 128-bit word per cycle, oldest first, and may start on a flit that the next row command will bypass. A row command sends the module's oldest queued flit. The flit comes from the FIFO if both of its words were written by the command's edge, and from staging otherwise, in which case the mover's partial copy is dropped. A bypassed flit stays in staging until its beat 1 is registered at edge ``S+1``, and from the command's edge the mover works on the next staged flit, so that a module's staging can lose two flits in one slot, one by the bypass and one by the mover. An entry that a flit leaves at an edge can take a new flit at the same edge, so the staging figures below count the flits held after each edge.

Credit loop
-----------

At full rate the fabric sends three flits every cycle, and each row takes the flits of two consecutive cycles. The row's slot is the first that its second half can make. The table follows the row of slot 1,225 at ``R`` = ``R_MAX`` = 4 with ``C0`` = 27.

=====  ==============================================================================================
cycle  event
=====  ==============================================================================================
2447   the row's first three flits are presented
2448   the last three flits are presented
2449   the first three flits are in staging
2450   the last three flits are in staging
2451   the row command is registered at every partition, the row is released and three credits return
2452   beat 0 is on the PHY port and the other three credits return
2456   the credits of cycle 2451 are used, four cycles after they could first be
2457   the credits of cycle 2452 are used
=====  ==============================================================================================

A flit of the first half takes four cycles to its release, one of them waiting for the second half. A flit of the second half takes three, and its credit then waits a cycle because only three credits return per cycle. Either way a credit goes round the loop in ``R + 5`` cycles, which is 9 at ``R_MAX``, and three flits a cycle need 3 x 9 = 27 credits.

Credit pool
-----------

Each reaction time was scanned upward from the bound that no credit returns sooner than ``R + 4`` cycles after its flit. A pool counts as sufficient when every non-marker slot of marker periods 1 and 2 carries six flits, with the fabric's first flit in either slot phase.

=  =============  ===================================  =========================
R  smallest pool  bits per cycle with one credit less  short slots with one less
=  =============  ===================================  =========================
0  15             724.67                               682
1  18             724.67                               682
2  21             735.28                               512
3  24             735.28                               512
4  27             741.78                               408
=  =============  ===================================  =========================

``C0`` is therefore 27, set by ``R`` = ``R_MAX``. The same pool also kept every slot full in the cases below, over the same two marker periods.

=====================================================================  ======
case at C0 = 27                                                        result
=====================================================================  ======
each fixed R from 0 to 4, with ready rising in four successive cycles  full
every pool from 28 to 42 at R = 4, both phases                         full
R drawn per credit from 0 to 4, four seeds                             full
=====================================================================  ======

The pool formula and the release timing of Interface (Fabric transmit) can give full rate, with no margin, since one credit less loses slots. If the RTL returns a credit only in the cycle after its release, the loop is a cycle longer and the smallest pool is 30, or 33 with two cycles (``--full``).

Throughput
----------

The figures are bits per cycle over marker periods 1 and 2, with every flit counted as 256 bits. Both slot phases gave the same figures.

=======  ======  ==============  ==========  ===========  ==========
modules  R       bits per cycle  link limit  short slots  flits lost
=======  ======  ==============  ==========  ===========  ==========
6        0 to 4  767.2507        767.2507    0            0
6        8       548.4644        767.2507    1,168        0
5        0 to 4  639.3756        639.3756    0            0
5        8       548.2146        639.3756    874          0
=======  ======  ==============  ==========  ===========  ==========

Six modules reach 768 x 1,024 / 1,025 = 767.2507 bits per cycle, the 767.25 of the targets. Five modules reach the link's 640 x 1,024 / 1,025 = 639.3756, so there the link and not the pool is the limit. This covers Design review R5 for five modules and for odd and even reaction times. At ``R`` = 8, beyond ``R_MAX``, 27 credits no longer fill the loop and the rate falls to about 548 bits per cycle, while every accepted flit is either sent in order or still queued (Design review S5). Seven and eight modules reach 767.2507 at every ``R`` up to 4 in the cycle model with full-rate traffic (``--full``).

Staging
-------

The staging depth is the largest number of flits that one module's staging holds after any edge, over every legal fabric behaviour. It was found by a search of every state reachable from ready's rise. In every cycle the fabric may present any number of flits up to the credits it holds, which covers full-rate bursts, lone flits, patterns such as valids 001 then 111, and every reaction time. A marker may take any slot at least 32 slots after the previous one. This is closer than the real 1,025, so every alignment of the real markers is covered. A mask change takes effect at a marker that the search places. The unit tests replay random fabric traces through the search and the cycle model, and both hold the same FIFO and staging counts in every module after every cycle.

=====================================  =======  ====  =======
case at C0 = 27                        staging  FIFO  states
=====================================  =======  ====  =======
six modules                            2        4     583,065
five modules                           4        5     268,205
six to five, module 3 out              4        5     261,943
five to six, module 3 in               4        4     643,352
six to five, module 0 out (--full)     4        5     262,132
six to five, module 5 out (--full)     4        5     261,628
five to six, module 0 in (--full)      4        4     652,262
six, five, six (--full)                4        4     316,551
five, six, five (--full)               4        5     801,680
five, markers 16 slots apart (--full)  4        5     186,573
five, markers 64 slots apart (--full)  4        5     431,469
=====================================  =======  ====  =======

``STAGE_DEPTH`` is therefore 4 flits per module. The case that sets it is a full-rate burst at five modules from ready's rise, with three flits in every cycle from the second cycle on, which puts 4 flits in module 0's staging in cycle 24. For named fabric patterns the script checks that the cycle model stays within the search's figures. Full rate at each ``R`` gives 2 to 4 flits at five modules and 2 at six, and valids 001 then 111 give 2 at both counts.

The bound follows from the rates. At five modules a full-rate burst gives each module three of every five flits, while the mover and the link each take one flit per module per slot. The FIFO therefore never runs ahead of the link, and a module's backlog waits in staging whatever the mover does. The backlog is what the pool leaves outside the credit loop. At the setting case's peak the fabric holds or is owed 11 credits, so the queued rows hold 16 flits, at most 4 of them on the module that leads the rotation. At six modules the fabric's rate equals the link's, and staging holds at most a flit that is being bypassed and the next one.

The mover policy does not change the result, nor does the edge at which a bypassed flit leaves. A look-ahead mover leaves a flit that the next command will bypass and works on the next one. A larger pool deepens staging, as the last row shows.

====================================================  =======  ====
variant (--full)                                      staging  FIFO
====================================================  =======  ====
five modules, bypassed flit leaves staging at edge S  4        5
five modules, look-ahead mover                        4        5
six modules, look-ahead mover                         2        4
five modules, pool of 42                              7        8
====================================================  =======  ====

The FIFO holds at most 5 of its 64 flits at ``C0`` = 27.

Latency
-------

=========================================  =========  ============  ============  =======
lone flit                                  presented  beat 0 cycle  beat 1 cycle  latency
=========================================  =========  ============  ============  =======
favourable phase                           100        104           105           5
unfavourable phase                         101        106           107           6
marker holds the slot, favourable phase    2048       2054          2055          7
marker holds the slot, unfavourable phase  2047       2054          2055          8
=========================================  =========  ============  ============  =======

The worst transmit latency is 8. A marker delays a flit by one slot only, because the row takes the first free slot that starts at edge ``t+4`` or later (Design review S4). On receive, lone rows through a skewed link are delivered 7 cycles after the last module's second beat in positions 0 to 2 and 8 cycles after it in positions 3 to 5. The model applies the receive pipeline of Interface (Alignment) rather than simulating it, so these two figures confirm only the merge order.

Figures for the testbench
-------------------------

The testbench should measure its figures as below. The model's values are for ``R`` = 4 and ``C0`` = 27 over two whole marker periods (4,100 cycles), with module skews of 0, 5, 11, 2, 30 and 7 cycles.

=================  ==================================================================  ========
figure             measured as                                                         model
=================  ==================================================================  ========
tx_bits_per_cycle  data beats with phy_tx_valid high x 128, over whole marker periods  767.2507
rx_bits_per_cycle  valid slots on fab_rx_valid x 256, over as many whole periods       767.2507
tx_latency_cycles  largest over lone flits in both phases and behind a marker          8
rx_latency_cycles  largest over positions 0 to 5 of lone rows                          8
=================  ==================================================================  ========

Open points
-----------

The interface states the credit rule as a formula per cycle. The model reads it so that a flit's credit can leave in its release cycle. The RTL must do the same, or the pool must grow to 30.

The targets quote 767.25 bits per cycle, which is 767.2507 rounded down, so a testbench check against 767.25 passes at full rate.

The staging search holds no row index, so it covers five and six active modules only. Seven and eight modules were run in the cycle model with full-rate traffic only. Fabric reaction times drawn per credit were sampled with four seeds, not searched.

The receive model works flit by flit. It drops a whole marker period on a realignment, and it models neither a skew-buffer overrun nor the pause for an added module whose marker lands late.
