Sign-off of the top
===================

The top with eight partitions was judged by ``signoff run signoff/sru_top.toml -j 4 --out build/signoff/sru_top --record``, whole, in both modes. Each run read the ECO layout of its commit (``sru_top_route.rst``) and the partition's views, GDS and passing run of that time (``sru_module_signoff.rst``). The picture of the routed top is ``sru_top_routed.png``.

Runs
----

=====  ===============================================================  =================================================================
run    layout                                                           verdict
=====  ===============================================================  =================================================================
1      no port buffers, ECO with the clock leaves only, commit 6c7a2bd  stopped after 40 minutes, with one setup miss of -3.6 ps
2      same, ECO with the setup swap, commit 0623288                    SIGNOFF FAIL in 110 minutes: drc and electrical fail
3      V6 cut pitch of the rails, commit bf917cf                        stopped before its DRC when the machine's session ended
4      PHY port buffers in the band, commit bb24053                     stopped at its start: frozen could not run
5      same, without the frozen table                                   stopped after 15 minutes: electrical fails on ``ring_rst_n``
6      every input buffered, commit 6c13b36                             SIGNOFF PASS in 101 minutes, 29 checks
7      trial: each SRAM clock pin at its feeding registers              SIGNOFF FAIL: drc fails on one marker
8      protocol rules, whole band rows, commit eda977b                  SIGNOFF FAIL in 104 minutes: levels fails, 28 checks pass
9      same, commit 11d96fe                                             stopped after a minute, before any timing check
8a     layout of run 8, ``--only power,ir,levels``, commit 11d96fe      SIGNOFF PARTIAL: the three checks pass
=====  ===============================================================  =================================================================

The lock check had nothing to compare in the checkout, which has no copy of the locked limits beside it. The committed limits file is the locked one.

Second run
----------

The second run passed 27 checks and failed two:

::

    FAIL  electrical   12 of 13 items passed, 781 s
            fail port_buffers: 2064 ports meet logic with no buffer or pad between: phy_rx_data[0], ...
    FAIL  drc          3 of 5 items passed, 6582 s
            fail rule/M4.W.3: 1203 of 'M4 vertical width may not be an even integer multiple of its minimum width'
              at (106.43, 64.56) in sru_top, ...; stock blocks have none
            fail rule/V6.S.1-2-3: 32661 of 'Min. spacing between V6 : 45nm' at (126.48, 124.47) in sru_top, ...;
              stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)

``electrical:port_buffers``. The 2,064 PHY port bits joined the partitions' pins as plain wires, because the floorplan placed each PHY port straight below the partition pin that it joins and kept the nets free of buffers. Sign-off asks for a buffer or pad at every digital port of the level it judges. The top now buffers each PHY port in a band of rows below the partition row (commit 0003428, ``sru_top_route.rst``).

``drc:V6.S.1-2-3``. All 32,661 markers lay in the strip, at the via stacks from the M2 rails to the M7 straps, whose V6 cuts kept the grid generator's default spacing of 34 nm where the deck wants 45. The rails' stacks now take the macro grid's cut pitch of 0.078 um (commit bf917cf).

``drc:M4.W.3``. The 1,203 markers lay inside the partitions, on the SRAMs. They were the M4 pads of the partition grid's M4 to M5 vias on the SRAMs' M4 supply bars, 0.096 um tall, four times the minimum width of M4, which the rule forbids. The partition's own DRC drew 36 of its 66 windows and did not meet them, and the top's, on 180 windows of the whole die, did. The partition now replaces those vias with one row of cuts under a 0.072 um pad (commit 792b325), and a partition DRC with another draw of windows passed (``sru_module_signoff.rst``).

Runs four and five
------------------

The fourth run stopped at once with ``error run: frozen.start is the final layout itself``. The ECO had changed no cell on that layout, so its final layout equalled the routed one named as the frozen start. The frozen table was taken off (commit 48ba2fd), since the ECO can only swap threshold flavours. The fifth run then passed every check that it reached in 15 minutes but one:

::

    FAIL  electrical   12 of 13 items passed, 588 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

The stock port buffering leaves out the inputs under case analysis and the two resets. A hook after global placement now buffers every input that has loads and no buffer of its own (commit 0696b08).

Sixth run
---------

The sixth run, on the layout of commit 0696b08 with the configuration of commit 6c13b36, passed every check:

::

    PASS  electrical   13 of 13 items passed, 1224 s
    PASS  slack        36 of 36 items passed, 1225 s
    PASS  ir           2 of 2 items passed, 2278 s
    PASS  clocks       16 of 16 items passed, 2310 s
    PASS  gatesim      22 of 22 items passed, 2552 s
    PASS  mutants      2 of 2 items passed, 4852 s
    PASS  drc          3 of 3 items passed, 6083 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS sru_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are sign-off's own, from its extraction, with the partitions timed by their views of the partition's third run. Power rests on the SRAMs' typical-only view inside the partitions, so it is an estimate.

=========================  ===============================================================
figure                     value
=========================  ===============================================================
setup                      +40.5 ps (func, SS), +174.6 ps (TT), +239.5 ps (FF)
hold                       +9.7 ps (FF), +17.5 ps (TT), +28.2 ps (SS), both modes
shift mode                 setup +5,171.7 ps (SS)
worst setup path           ``fab_tx_valid[2]`` to ``u_row_scheduler.new_row[1]``
worst hold path            ``phy_rx_data[516]`` to partition 4's ``phy_rx_data[4]`` at FF
port skew                  8.1 ps on ``clk`` at SS, mean register arrival 426.1 ps
clock slew                 26.9 ps at TT, the largest at a register
power                      318.1 mW, of which 299.4 mW the eight partitions' own runs
static IR drop             1.65% on VDD and 1.62% on VSS (limit 2.0%), worst inside partition 4's footprint
DRC                        no marker in a rule that stock blocks keep, on 180 of the die's 900 windows
router violations, LVS     0, pass
coverage, mutants          lines 98.7%, branches 97.6%, mutants 26 of 30 and 19 of 20 caught
cells, area                14,878 at synthesis, 3,616.5 um2 of cells; die 444.744 by 197.640 um
wire                       854,170 um
bench figures              767.25 bits per cycle each way, latency 8 cycles each way
=========================  ===============================================================

The partition's own drop in its third run is 0.479% on VDD, so the two levels together drop at most 2.13% against the 2.5% of the requirement (Design review, R10). The DRC check draws 180 of the die's 900 windows and passed on them. Other draws (``--seed``) were not run. The clock figures count the top's own registers. The balance of the partitions' registers against them, and the flat timing across both levels, are in ``sru_top_flat_timing.rst``.

Seventh run, a trial layout
---------------------------

The clock check on the sixth run's views found the transmit FIFO's SRAM write clocks ahead of their feeding registers (``sru_top_flat_timing.rst``). A trial partition clocked each SRAM clock pin by a leaf copy of its own, moved to the mean late arrival of the registers that feed that pin. It was built from an empty build folder with its own top, and gave SIGNOFF PASS at the partition (26 checks, setup +61.6 ps, hold +10.0 ps, IR drop 0.252% and 0.421%), with every SRAM pin within the clock check's bar at both corners. Its top gave:

::

    FAIL  drc          3 of 4 items passed, 5244 s
            fail rule/V7.M7.EN.1: 1 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
              at (1.30, 8.06) in sru_top; stock blocks have none
    SIGNOFF FAIL sru_top (not signed off): 27 passed; failed: drc

Its other checks passed, with setup +23.3 ps and hold +8.8 ps. On that top the tree stage left partitions 1 and 7 without a delaying copy, and the clock check read their registers 37.5 and 32.2 ps ahead of the strip's at the slow corner, 2 of its 80 items. The trial was not landed, so the signed-off layout stays the sixth run's.

The DRC marker lies outside the windows that the sixth run drew, and the signed-off layout holds the same shapes. The grid holds five M7 stripes 32 nm wide at the top of the PHY band, beside the die's west and east edges and in the first channel, which came with the band's rails. Two of them carry M7 to M8 via arrays, at (1.296, 7.280) and (443.536, 7.280) um, whose cuts have no M7 enclosure at the stripes' sides, and the west stripe ends at the top cut. Where they come from in the grid generator was not traced. The sixth run's draw did not include either place, so its verdict stands for its windows only. The fix, taking the stubs and their via arrays off or ending the band's rails short of the die's edges, is open, with a top run of another draw to follow.

Eighth run, with the protocol rules
-----------------------------------

The top was built again from the RTL of the protocol rules with the grid and clock changes of Closure of the top's grid and clock balance, on the partition of the partition's fourth run (Closure of both levels with the protocol rules). ``signoff run signoff/sru_top.toml -j 4 --out build/signoff/sru_top --record`` at commit eda977b, started a minute after the partition's fourth run, passed every check but one:

::

    PASS  slack        36 of 36 items passed, 1126 s
    PASS  power        4 of 4 items passed, 1161 s
            note: the power of sru_module is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 1717 s
    PASS  clocks       16 of 16 items passed, 2364 s
    PASS  gatesim      24 of 24 items passed, 2770 s
    PASS  mutants      2 of 2 items passed, 5117 s
    PASS  drc          3 of 3 items passed, 6156 s
            note: the deck ran on 180 of the die's 900 windows; --seed draws others
    FAIL  levels       0 of 1 items passed, 0 s
            fail sru_module: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL sru_top (not signed off): 28 passed; failed: levels

The testbench's last commits were merged (commit 04322f4) while both runs went on. The partition's run had read the earlier ``tb/sru_tb.sv``, so its inputs no longer matched the checkout when the top's run judged the levels at its end. The partition's run had also not finished when the top's power check ran, so the top took no power from the partitions: its 22.3 mW is the strip's alone, and its IR drop, which passed, leaves out the partitions' 37.9 mW each. That figure is not a sign-off figure of the top. The ninth run, started with a partition run at commit 11d96fe, was stopped after a minute for the same reason, and the partition's run was started again alone (Sign-off of the partition, fifth run).

The eighth run's other figures stand for this layout: setup +48.2 ps at SS, hold +9.5 ps at FF in both modes, LVS and DRC pass on the 180 windows drawn, 15,631 synthesized cells of the top's own and a die of 87,899 um2 against the goal of 87,900. The grid holds no M7 piece narrower than its straps, and the project's via check passed on the routed DEF (``make checks-via-enclosure-sru_top``: every cut of 3,075 V7 vias enclosed by M7). The top is not signed off until a whole run follows a passing partition run on the same inputs.

After the partition's fifth run, ``signoff run signoff/sru_top.toml --only power,ir,levels -j 8 --out build/signoff/sru_top.ir --record`` on the eighth run's layout passed the three checks in 15 minutes. Each partition now counts with the 37.93 mW of its own run, the top draws 325.8 mW in all and 22.3 mW of its own (estimates, since the SRAMs' power is their typical-only view), and the static drop is 1.680% against the top's share of 2.0%, 2.03% with the partition's 0.351% against 2.5%. ``levels`` passes, since the partition's run now matches the checkout. A whole run of the top has not followed, so the top is not signed off.
