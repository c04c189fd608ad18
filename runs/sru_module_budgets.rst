Port budgets of the partition
=============================

The partition's ports were timed against both budget sets on the signed-off views, the final netlist and parasitics of the partition's third sign-off run (``sru_module_signoff.rst``) and of the top's sixth (``sru_top_signoff.rst``). Flat timing gave the slack at every pin of every instance, and the partition alone the slack at each port under its own constraints of the earlier second set, both in the stand-alone timer on two threads. The budget check then took the outside delay at each pin from the two, as Specification, Cross-boundary paths defines, and its slack against each set, and the second set was written from the same runs:

::

   make checks-flat-func-slow checks-flat-func-fast checks-flat-shift-slow checks-flat-shift-fast \
     checks-partition-func-slow checks-partition-func-fast checks-partition-shift-slow checks-partition-shift-fast \
     FLOW_CORES=2 NETLIST_sru_module=... SPEF_sru_module_slow=... (the signed-off views)
   make budgets-derive budgets-sdc BUDGET_RUNS= MODULE_LEF=...
   make checks-budgets-v1 checks-budgets-v2 checks-sdc-sru_module BUDGET_RUNS=

Flat timing read the same figures as before (``sru_top_flat_timing.rst``), setup +33.9 ps and hold +10.7 ps at the worst corners in the function mode. The partition alone under the earlier second set read +62.1 ps of setup at the slow corner and +11.1 ps of hold at the fast one, against sign-off's +61.1 and +11.1 ps. The four flat runs took 17 minutes and the four partition runs 2.

The runs were made once more by ``make handoff``, with the partition timed under the constraints of the new second set, and ``make budgets-derive`` gave the same file from them, so the outside delays do not depend on the delays that the partition is timed with.

Result
------

The first set misses at seven of the twelve timed groups in the function mode. So does the earlier second set, which raised only the PHY inputs, by 80 ps, and still misses there by 17.1 ps. Four of the check's lines for the first set:

::

   budget_v1_func_phy_rx  setup -97.1 ps (partition[1].u_module), hold -8.3 ps (partition[4].u_module)  miss
   budget_v1_func_phy_tx  setup -60.7 ps (partition[2].u_module), hold 11.5 ps (partition[2].u_module)  miss
   budget_v1_func_ring_out  setup -89.1 ps (partition[7].u_module), hold 9.8 ps (partition[3].u_module)  miss
   budget_v1_func_rx_align  setup -91.3 ps (partition[3].u_module), hold 44.2 ps (partition[3].u_module)  miss

The top's sign-off and flat timing pass these paths, because the partition's inside paths have more slack than the budgets leave them, so the misses say that the budgets were not true, not that a path fails. The second set from flat timing keeps at least its 30 ps margin at every group in both modes, at the worst instance of each port.

Worst slack against each set over the eight instances, in ps, function mode, setup at the slow corner and hold at the fast one:

============  ==========  ========  ===============  ==========  ========
group         first,      first,    earlier second,  second,     second,
              setup       hold      setup            setup       hold
============  ==========  ========  ===============  ==========  ========
rst_n         +161.7      +38.5     +161.7           +31.7       +33.5
scan_in       +85.2       +14.6     +85.2            +30.2       +34.6
scan_out      +121.1      +29.2     +121.1           +30.7       +33.5
tx_in         -31.8       +52.6     -31.8            +33.2       +32.6
tx_row        -87.9       +34.8     -87.9            +31.0       +31.8
rx_out        -82.4       +42.7     -82.4            +30.7       +31.3
rx_align      -91.3       +44.2     -91.3            +30.3       +30.9
phy_tx        -60.7       +11.5     -60.7            +32.6       +31.5
phy_rx        -97.1       -8.3      -17.1            +32.9       +31.7
ring_rst_n    +2,229.8    +68.6     +2,229.8         +34.8       +33.6
ring_in       +2,261.6    +58.2     +2,261.6         +31.6       +30.8
ring_out      -89.1       +9.8      -89.1            +30.6       +31.1
============  ==========  ========  ===============  ==========  ========

In ``shift`` the first set misses at the PHY ports, the last ring output and the scan ends, the ports that meet the top's own ports with its shift budget of 4,000 ps, by 61.2 to 115.8 ps.

Second set on the signed-off layout
-----------------------------------

The bound of a bus follows its worst bit in its worst instance, so the partition's own paths are timed against more than some bits take. Sign-off's timing of the signed-off partition under the second set (``signoff run signoff/sru_module.toml --only sdc,slack,constrained,exceptions``) failed:

::

   fail setup/func/SS: -0.003877 ns (at least 0), tx_in_flit[143] to u_tx_staging.entry[2].data[143]$_DFF_P_/D; 1 of 6007 endpoints miss
   fail hold/func/FF: -0.017978 ns (at least 0), phy_rx_data[4] to u_rx_deframer.beat_data[4]$_DFF_P_/D; 132 of 6005 endpoints miss, by 1.36 ns in all

Its ``sdc``, ``constrained`` and ``exceptions`` checks passed (21, 19 and 3 items), so the generated constraints meet the budget file, and every port that they name exists.

``tx_in_flit[143]`` takes at most 525.5 ps outside (partition 0), well below the bus's 592 ps, but its inside path is the bus's longest. At the PHY inputs the lower bound of -40 ps asks the partition to hold data that arrives 40 ps before its mean clock, while the layout was repaired against 0 ps. The partition alone in the stand-alone timer read -2.9 ps and -17.9 ps. The layout was closed against the earlier second set and is not changed here. The next partition layout, which the new partition ports need in any case, is to be closed against the second set, and the misses stand in ``signoff/pending`` until then.

Per instance
------------

Worst slack against the second set, function mode, setup at the slow corner, in ps (``groups_v2.rst`` of the check, which also holds hold, ``shift`` and the same tables for the first set):

==========  ======  ======  ======  ======  ======  ======  ======  =====
group       m0      m1      m2      m3      m4      m5      m6      m7
==========  ======  ======  ======  ======  ======  ======  ======  =====
rst_n       96.9    94.3    31.7    80.3    96.0    47.8    60.1    50.3
scan_in     30.2    110.5   126.2   113.1   108.3   106.4   115.0   122.2
scan_out    55.0    50.9    62.0    41.8    31.1    51.4    61.0    30.7
tx_in       44.8    44.7    116.4   74.7    72.8    51.6    33.2    33.5
tx_row      108.4   32.2    31.0    84.3    67.8    32.1    34.7    31.6
rx_out      30.7    60.0    32.1    40.5    43.8    70.1    71.4    67.0
rx_align    30.6    39.7    30.3    33.7    40.0    50.7    53.4    32.8
phy_tx      42.9    41.5    34.3    38.2    32.6    39.1    41.7    44.3
phy_rx      33.9    32.9    62.0    37.1    68.5    63.3    59.0    37.5
ring_rst_n  126.4   128.9   100.1   34.8    42.2    130.2   93.5    63.4
ring_in     31.6    48.3    45.0    49.5    32.6    44.8    45.5    43.1
ring_out    1942.4  1939.1  1943.6  1926.7  1938.9  1939.5  1937.1  30.6
==========  ======  ======  ======  ======  ======  ======  ======  =====

The ring outputs of partitions 0 to 6 keep 1.9 ns, because the bound follows partition 7, which drives the top's ring port. The check writes the outside delay and both slacks at every pin of every instance (``pins_v1.tsv``, ``pins_v2.tsv``) and the worst of each port (``ports_v1.tsv``, ``ports_v2.tsv``), and ``make handoff`` copies them.

Not checked
-----------

- ``scan_en`` and ``test_mode`` have no timed path in either mode, nor ``tx_in_flit`` and ``rx_out_*`` in ``shift``, so the check has no figure for them, and the second set keeps the first set's budgets there.
- The outside delay assumes that each partition's registers are clocked in flat timing as alone, later by one offset for each instance. The clock pin's real driver and the reconvergence credit of paths that start in the strip differ, and are counted into the outside delay.
- The ring and the scan chains between neighbouring partitions get budgets that add up to less than the period at either end of one path, as Specification, Cross-boundary paths notes.
- The typical corner was not timed.

On the layouts with the protocol rules
--------------------------------------

The partition was closed against the second set (Sign-off of the partition, fourth run), and the top built on it (Sign-off of the top, eighth run). ``make checks`` timed every pin of every instance on those views against the second set, and ``make checks-budgets-v1 BUDGET_RUNS=`` against the first, from the same flat and partition runs. Flat timing itself passes in both modes at both corners (+38.2 ps setup at SS, +5.2 ps hold at FF, Flat timing of the top across both levels). Both sets miss in some port groups:

==============  =====================================  =====================================
group, func     first set, setup and hold, ps          second set, setup and hold, ps
==============  =====================================  =====================================
tx_in           -36.5 (m7), +74.4                      +28.5, +54.3
tx_row          -58.6 (m7), +34.1                      -10.4 (m2), +29.1
rst_n           +114.3, +52.1                          -15.7 (m1), +47.1
rx_out          -89.8 (m2), +37.5                      +25.2, +11.7
rx_align        -150.6 (m2), +28.2                     -67.3 (m2), +3.2
phy_tx          -123.7 (m5), +2.2                      -41.1 (m5), +22.2
phy_rx          -75.5 (m6), -9.5 (m4)                  +54.5, +30.5
ring_in         +2206.0, +55.8                         -24.0 (m5), +30.8
ring_out        -130.9 (m7), +9.7                      -10.9 (m7), +34.7
scan_out        +64.4, +31.3                           -25.6 (m3), +31.3
==============  =====================================  =====================================

The second set came from flat timing of the layouts before the protocol rules. On the new layouts the outside delays of seven port groups in the function mode and six in shift came out later than its bounds, by up to 67.3 ps at the alignment report, whose strip side now holds the aligner's sequence check. The causes at the other groups were not traced. Deriving the set again from these runs (``make budgets-derive``) and closing the partition against it was not done, and the misses stand in ``signoff/pending``.

Second set derived again, and the rebuilt layouts
-------------------------------------------------

``make budgets-derive budgets-sdc`` derived the second set again, at commit 267ddd6, from flat timing of the partition's fifth and the top's eighth run, by the rule of Specification, Cross-boundary paths. Against the new set the fifth run's partition read +22.1 ps of setup and +8.9 ps of hold alone. Both levels were then rebuilt on it, and ``make signoff`` from a clean clone of commit 28b597d, whose layouts equal those of 267ddd6, gave SIGNOFF PASS at both levels (Release run). ``make checks`` timed every pin of every instance on those views against the second set. Flat timing passes (+26.8 ps setup at SS, +7.6 ps hold at FF), and the partition alone meets its constraints, but seven port groups miss the set:

==================  =============================  =============================
group               setup, SS, ps                  hold, FF, ps
==================  =============================  =============================
func tx_row         -49.3 (m7, ``tx_row_own[7]``)  +31.2
func rx_align       -28.4 (m1)                     -13.4 (m4, ``rx_align_mask[6]``)
func rx_out         -16.8 (m0, ``rx_out_error``)   +10.1
func scan_out       -5.6 (m7)                      +24.2
shift tx_row        -45.6 (m7)                     +33.4
shift rx_align      -32.1 (m1)                     -15.5 (m4)
shift scan_out      -53.6 (m7, ``scan_out[1]``)    +24.2
==================  =============================  =============================

At ``tx_row_own[7]`` of partition 7 the strip's side took 329.3 ps against its budget of 280 ps, where the set's derivation had measured at most 250 ps over all instances. The whole path still has slack in flat timing, so the top's repair, which times the partition through its views, had no reason to hold the strip's side. The same holds at the other misses: the partition's slack covers them in flat timing, and the top's side alone moved by more than the set's 30 ps margin between two builds of the top. Deriving the set once more would move the partition's constraints, rebuild both levels and move the top's side again, so the fix is in the top's flow: views of the partition for the top's layout whose checks at the pins stand for the budgets, so that its repair holds each port to them, while the top's sign-off keeps the real views. It was not built in this run, and the misses stand in ``signoff/pending``. ``make checks-budgets-v1`` and ``checks-budgets-v2`` write the per-pin tables of both sets under ``build/checks/budgets``. ``make handoff`` copies them, but stops at this check while the set in force misses, so no hand-off was written from the release run.

The top held to the budgets
---------------------------

Commit 8db3b64 gives the top's layout flow budget views of the partition in place of its real views (Specification, Cross-boundary paths). ``scripts/port_budgets.py views`` writes them from the partition's slow and fast views and from the partition's own runs in the function mode (``checks-partition-func-slow`` and ``-fast``, on its sign-off netlist and parasitics). In the release run of that commit it moved 820 of the 927 pins at each corner; the other pins are on ``ring_clk``, the scan inputs, whose links are held at the scan outputs, and the pins with no timed path (``scan_en``, ``test_mode``):

==============  =====  =========================  =========================
group           pins   setup side, slow view, ps  hold side, fast view, ps
==============  =====  =========================  =========================
``rst_n``       1      112.5                      22.3
``scan_out``    4      337.3 to 392.4             51.2 to 72.2
``tx_in``       241    27.8 to 127.1              60.3 to 84.8
``tx_row``      36     197.0 to 414.8             31.4 to 52.1
``rx_out``      242    87.6 to 226.7              55.8 to 115.2
``rx_align``    38     65.0 to 253.0              41.2 to 132.5
``phy_tx``      129    178.0 to 242.5             36.7 to 61.0
``phy_rx``      129    32.5 to 110.6              16.3 to 37.0
==============  =====  =========================  =========================

Before the top was rebuilt, the flow's timing of the earlier top layout through these views (a probe script that is not committed, reading the flow's own extraction) read -55.3 ps of setup at ``tx_row_own[7]`` of partition 7 and -7.4 ps of hold at ``rx_align_mask[6]`` of partition 4, where the budget check had read -49.3 and -13.4 ps on sign-off's extraction. So the views carry the budget check's misses into the top's own timing, with the early and late groups of the clock-to-output arcs each moved as intended. The flow's worst slack over the whole top read -74.0 ps of setup and -17.4 ps of hold there.

The top rebuilt on the views from its synthesis (the partition unchanged) closed in the flow's own timing, and in the release run of commit 8db3b64 every port group meets the second set in both modes:

==================  ==============================  ==============================
group               setup, SS, ps                   hold, FF, ps
==================  ==============================  ==============================
func ``tx_row``     +50.5 (m5)                      +30.6 (m1)
func ``rx_align``   +15.2 (m3)                      +35.9 (m4)
func ``rx_out``     +32.0 (m4)                      +54.8 (m6)
func ``scan_out``   +31.3 (m4)                      +30.2 (m7)
func ``ring_in``    +20.0 (m3)                      +33.0 (m3)
func ``ring_out``   +31.1 (m7)                      +12.9 (m2)
shift ``tx_row``    +54.3 (m5)                      +32.8 (m1)
shift ``rx_align``  +11.5 (m3)                      +38.1 (m4)
shift ``scan_out``  +10.3 (m7)                      +30.2 (m7)
==================  ==============================  ==============================

The table gives the seven groups that missed before and the two ring groups, which the views leave as they are; every other group keeps at least +19.1 ps (``budgets/v2/report.txt`` of the run, and ``groups_v2.rst`` for every instance). The layout flow times only the function mode, and the ``shift`` budgets of the same ports follow, since both modes' bounds came from the same wires with the same margin; ``shift`` ``scan_out`` of partition 7, where the top's scan port takes its 4,000 ps, keeps the least. Flat timing still passes, with +18.8 ps of setup at SS against +26.8 ps before, now on a path inside the strip (``fab_tx_valid[1]`` to the row scheduler), whose loss is traced in Repair of the top against the budget views, and with +7.6 ps of hold at FF in the function mode. The first set, kept for reference, misses in ten port groups, by up to 169.8 ps of setup at ``rx_align`` of partition 3 in the function mode, as the layouts were never closed against it.
