Sign-off of the partition
=========================

The partition was built from a clean stage history to GDS and its hand-off views with ``make sru_module-final`` (flow at commit c5cce5d, RTL at commit 7a36508, four threads, about two minutes), and judged by ``signoff run signoff/sru_module.toml -j 4 --out build/signoff/sru_module --record``, which took 23 minutes. The picture of the routed partition is ``sru_module_routed.png``.

Layout
------

The die is 50.76 by 101.52 um, sized for 53.5% start utilization of the 8,475-cell netlist. The grid has M5 straps of 0.216 um and M6 straps of 0.288 um, both every 2.7 um, and the M6 straps are the supply pins. The clock tree is built with the SRAM clock pins disconnected, and each SRAM then takes a copy of its nearest leaf buffer, whose input climbs the tree until the SRAM's late arrival at the slow corner is nearest the registers' mean arrival. The constraints are read again after the tree, so that the port budgets count from that mean, and hold is repaired to 8 ps after the tree, at global route and on the routed wires.

The slacks below are the flow's own, from ``make sru_module-run SCRIPT=flow/sru_module/stage_report.tcl STAGE=...``, setup over both corners and hold at the fast corner. Placement uses ideal clocks.

======================  ===========  ======  ==========  ==========  =====================================
stage                   WNS          TNS     hold        cells       wires
======================  ===========  ======  ==========  ==========  =====================================
detailed placement      +86.2 ps     0       -5.5 ps     9,994       placement estimate
clock tree              +27.5 ps     0       +8.0 ps     10,894      placement estimate, M5 clock wires
global route            +20.0 ps     0       +8.4 ps     11,276      global routes, no overflow
final                   +37.2 ps     0       +9.9 ps     11,591      extracted, no router violation
======================  ===========  ======  ==========  ==========  =====================================

The tree builder gave ``clk`` 254.9 to 259.6 ps of insertion at the slow corner with 4.7 ps of skew, and ``ring_clk`` 106.6 to 107.8 ps. Its hold repair inserted 730 buffers and delay cells, global route 382 and the routed repair 315. The SRAMs' late arrivals at the tree stage were 245.2 to 253.2 ps against a mean of 250.3 ps. On the extracted wires they lie 16 to 23 ps before the registers' mean at the slow corner (243.3 ps) and 12 to 15 ps before it at the fast corner (127.9 ps), by the midpoints of their early and late arrivals. The tightest spot of the global route (37.6 to 39.9 um, 59.3 to 61.6 um) is in front of the skew buffer's pins, at 100% of what detailed routing can fill, and detailed routing ended with no violation.

Sign-off figures
----------------

All slacks are from sign-off's own extraction. Paths into and out of the SRAMs, and the SRAMs' power, rest on their typical-only view, so those figures are estimates.

=========================  ===============================================================
figure                     value
=========================  ===============================================================
setup                      +56.7 ps (func, SS), +152.2 ps (TT), +199.2 ps (FF)
hold                       +9.3 ps (FF), +12.3 ps (TT), +13.9 ps (SS), both modes
clock arrival (clk)        239.9 ps at SS, 167.6 ps at TT, 126.7 ps at FF
clock skew, port skew      20.2 ps, 14.1 ps
clock slew                 26.5 ps at TT, the largest at a register
power                      38.03 mW, of which 31.50 mW the four SRAMs (Liberty and 2 mW each)
static IR drop             0.428% (3.0 mV), limit 0.5%
DRC                        0 violations, 24,128 markers in rules that stock blocks break
router violations, LVS     0, pass
cells, area                11,587 placed, 1,899 um2 of cells, 63.2% of the core
wire                       87,889 um, 107,672 vias
=========================  ===============================================================

The verdict was ``SIGNOFF FAIL``, with 24 checks passed and three failed. None of the three is a layout fault, and each stands in ``signoff/pending``.

::

    FAIL  structure    5 of 6 items passed, 83 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    ERROR mutants      0 of 1 items passed, 1122 s
            error run: with no mutant on, run test=mask,load=full of sru_tb does not pass on the RTL as Yosys reads it:
            BENCH FAIL cycle 6186: row 1023 (cycle 6184) carries 3 of 6 flits, but flit 6117 accepted in cycle 6180 could have used it
    FAIL  gatesim      0 of 22 items passed, 1305 s
            fail synth/test=workload: fails from ones: %Error: sru_top_row_scheduler.v:486: Assertion failed in sru_tb.dut.u_row_scheduler
            fail synth/test=mask,load=full: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 6186: row 1023 (cycle 6184) carries 3 of 6 flits
            fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 5064: ring read of node 0 register 1 gave 0000007f, expected 000000ff

A later run of the function checks alone (``--only design,bench,gatesim,mutants,structure``), on the same netlists and the RTL and bench of commit 1c90521, passed mutants. Gate-level simulation then failed in all 22 runs from the all-ones start, at the row scheduler's assertion (``sru_top_row_scheduler.v:477``), and the skew run failed from every start with ``REALIGNS with 120 cycles of skew reads 00000001, expected 00000000`` at cycle 5426, on both netlists alike.

``test_mode`` is a port of the partition that nothing inside it reads, since the partition holds no reset synchronizer. The mutants' clean run and the gate-level runs fail in the top's row scheduler and the bench, which were being changed during the run. The bench itself passed all 15 items on the RTL, and the run before this one, on the earlier row scheduler, passed mutants. The equivalence of the final netlist with both the synthesized netlist and the RTL was proved (``equiv`` and ``rtl`` passed), so the gate-level failures do not come from the layout.

Second run
----------

After the RTL assertions were made to wait for a reset (commit f2186c5), the partition's unread ``test_mode`` input was allowed with its reason (commit fc82817) and the testbench stopped replaying beats sent before the reset had acted (commit 2ca9846), ``make sru_module-final`` rebuilt the partition with a byte-identical netlist and layout, and ``signoff run signoff/sru_module.toml -j 4 --out build/signoff/sru_module --record`` at commit 5795cba gave the verdict below, in 37 minutes.

::

    PASS  gatesim      22 of 22 items passed, 1875 s
    PASS  drc          3 of 3 items passed, 1888 s
    PASS  mutants      2 of 2 items passed, 2227 s
    SIGNOFF PASS sru_module: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures equal the first run's within the record check's 2%: setup +56.7 ps, hold +9.3 ps, IR drop 0.428%, 11,587 placed cells, lines and branches 100% covered. Five mutants survive among those drawn (``sru_tx_fifo.v`` line 54, ``sru_tx_framer.v`` line 56, ``sru_cdc_word.v`` line 44, ``sru_skew_buffer.v`` lines 88 and 89), within the check's bars. The last two need a skew-buffer overrun, which no run reaches because the alignment window acts first.

Third run, with the second budgets and the SRAM vias
----------------------------------------------------

The top's sign-off DRC found 1,203 M4.W.3 markers on the partitions' SRAMs, which the partition's own DRC had not drawn among its windows (``sru_top_signoff.rst``). They were the M4 pads of the grid's vias onto the SRAMs' supply bars, 0.096 um tall, four times the layer's minimum width. A hook after the grid now gives each of the 1,056 vias one row of cuts under a 0.072 um pad (commit 792b325). The PHY inputs then took their second budget of 410 ps (commit 1c30765, ``signoff/budgets/sru_module_v2.toml``), because the top's port buffers and clock tree take 73 ps of the partition's slack there. ``make sru_module-final`` rebuilt the partition from synthesis in two minutes, and ``signoff run signoff/sru_module.toml -j 4 --out build/signoff/sru_module --record`` at commit 1c30765 gave:

::

    PASS  gatesim      22 of 22 items passed, 1128 s
    PASS  drc          3 of 3 items passed, 1278 s
    PASS  mutants      2 of 2 items passed, 1598 s
    SIGNOFF PASS sru_module: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================  ==================  ==================
figure                 second run          third run
=====================  ==================  ==================
setup, SS              +56.7 ps            +61.1 ps
hold, FF               +9.3 ps             +11.1 ps
cell area              1,899.0 um2         1,927.1 um2
synthesized cells      8,471               8,487
wire                   87,889 um           87,921 um
power (estimate)       37.48 mW            37.42 mW
=====================  ==================  ==================

The partition's repair met the tighter PHY budget by shortening the path from ``phy_rx_data`` into the deframer's beat counter, which keeps +66.3 ps at the slow corner in the flow's own timing at 410 ps. The DRC again drew 36 of the die's 66 windows. A run of the DRC alone with another draw, ``signoff run signoff/sru_module.toml --only drc --seed 2 --out build/signoff/sru_module.drc_seed2``, passed its 3 items in 611 s on the same layout.

Fourth run, with the protocol rules
-----------------------------------

The RTL of the protocol rules gave the partition the ports ``tx_row_aligned``, ``rx_align_seq``, ``rx_align_far_aligned`` and ``rx_align_missed`` (Closure of both levels with the protocol rules). The partition was built again with the second budget set from flat timing (Partition port budgets), its hold repaired against the lower early bound of both modes (``constraints/sru_module/layout.sdc``), each SRAM clock pin on its own leaf copy and the testbench with its far end (Testbench with a far end). ``signoff run signoff/sru_module.toml -j 4 --out build/signoff/sru_module --record`` at commit eda977b gave SIGNOFF PASS in 38 minutes:

::

    PASS  ir           2 of 2 items passed, 1440 s
    PASS  drc          3 of 3 items passed, 1786 s
    PASS  gatesim      24 of 24 items passed, 1860 s
    PASS  mutants      2 of 2 items passed, 2298 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS sru_module: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ==================  ==================
figure                     third run           fourth run
=========================  ==================  ==================
setup, SS                  +61.1 ps            +30.7 ps
hold, FF                   +11.1 ps            +8.6 ps
setup, TT and FF           not recorded        +114.6 and +140.3 ps
static IR drop             0.479%              0.351% (estimate)
cell area                  1,927.1 um2         1,927.0 um2
synthesized cells          8,487               8,521
placed cells               11,790              11,882
wire                       87,921 um           89,164 um
power (estimate)           37.42 mW            37.93 mW
aligner start, bench       not measured        3 to 3 cycles
die                        50.76 x 101.52 um   5,153.2 um2, goal 5,154
=========================  ==================  ==================

Setup lost 30 ps against the third run. The first build of the rule RTL, with the earlier budget set, already read +33.8 ps, on the CRC error counter's carry chain from the deframer's CRC flag (Closure of both levels with the protocol rules). In the fourth run the worst path comes from ``tx_in_flit[206]`` into the staging register, whose input budget the second set raised from 560 to 625 ps. Hold keeps 2.6 ps above the 6 ps beyond the uncertainty to which the partition is repaired (Specification, Targets). The DRC drew 36 of the die's 66 windows. The clock check and the SRAM pins against their registers are in Project checks below.

Fifth run, on the final testbench
---------------------------------

The testbench's last commits were merged while the fourth run went on, so that run's inputs no longer matched the checkout that the top's run judged (Sign-off of the top, eighth run). The same command, run alone at commit 11d96fe on the same layout, gave SIGNOFF PASS with 28 checks in 32 minutes and the fourth run's figures to the last digit: setup +30.7 ps, hold +8.6 ps, power 37.93 mW (estimate), 8,521 synthesized cells. Its mutant check passed in 1,903 s.

Hand-off views
--------------

``make sru_module-abstract`` writes the views beside the stage results in ``build/sru_module/flow/results/asap7/sru_module/base``: ``sru_module.lef`` and ``sru_module_slow.lib``, ``sru_module_typical.lib`` and ``sru_module_fast.lib``, each corner by a session of its own from the constraints without their driving cells. The clock-to-output of ``rx_out_valid`` at the smallest load reads 320 ps in the slow view, 223 ps in the typical view and 168 ps in the fast view. The GDS is ``6_final.gds``, with the SRAMs as empty cells, and sign-off's DRC passed on it without copying the pin shapes to another datatype.

Project checks
--------------

Flat timing across both levels, the scan shift through the chains, the four-state reset check, the clock check and the SLVT share ran on the third run's views (``sru_top_flat_timing.rst``). The scan chains (672, 673, 672 and 673 flip-flops on ``clk``, 146 on ``ring_clk``) shift their lengths, no control output is unknown after reset, and SLVT cells are 2.0% of 11,790. The clock check fails 2 of its 8 items at the slow corner: the transmit FIFO's SRAM write clocks arrive 41.1 and 47.6 ps ahead of the 539 staging registers that feed them, against its bar of 30 ps. The IR drop has 4% of margin to its limit. Its worst points are two of the SRAM clock buffers, which stand at the ends of rows beside the skew buffer.
