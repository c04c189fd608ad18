Closure of the top's grid and clock balance
===========================================

These runs mend two misses that ``signoff/pending`` lists for the signed-off layouts: the V7 via arrays of the top's grid on M7 stubs too narrow for them, and the clock balance of the SRAMs in the partition and of the partitions at the top. Both levels were built from an empty build folder with ``make sru_module-final`` and ``make sru_top-eco`` on four threads, from the RTL, constraints and first port budgets of commit 7d23624 and the layout scripts of commit a44ff20, and judged by ``signoff run`` with ``--only clocks,slack,electrical``, ``--only power,ir`` and ``--only drc``, each with ``-j 4`` and a folder of its own, and by the project's checks on those runs' views (``make checks-clocks-*``, and the V7 enclosure script described below). No whole sign-off was run.

V7 enclosure at the top of the PHY band
---------------------------------------

The tap cell step cuts the rows within ``MACRO_ROWS_HALO_Y`` of a macro, 2 um on the platform, while the band ends ``SRU_BAND_HALO`` (1.08 um) below the partition row at 8.64 um. The band's top four rows, 6.48 to 7.56 um, were therefore cut at every partition into slivers of 6 to 8 sites, left in the channels and beside the die's west and east edges (``ROW_20_1`` to ``ROW_23_9`` in the routed DEF). No strap of the grid crossed a sliver, so the grid generator reached their rails with M7 stubs of its own, between 6.18 and 8.08 um: 160 nm wide in channels 1 to 6 and 32 nm wide in the first channel and beside the edges, where the full straps leave less room. The floorplan's log showed it:

::

    [WARNING PDN-0178] Remaining channel (277.4520, 6.4710) - (277.8840, 8.1090) on M2 for nets: VSS
    [WARNING PDN-0253] Removing 4 slivers of rows that no strap of full width can reach, with 8 cells on them. The first is ROW_20_6.

The two 32 nm VSS stubs at x = 1.296 and 443.536 um cross the M8 strap at y = 7.28 um and took a via array of 21 cuts in one column (``via7_8_32_1600_21_1``), whose M7 enclosure is nil at the sides. The stub ends at 8.080 um and the array's top cut at 8.076 um, 4 nm short of the 11 nm that V7.M7.EN.1 asks on two opposite sides. That is the marker at (1.30, 8.06) that the DRC of the trial layout found (Sign-off of the top, Seventh run).

The defect was therefore fixed at its cause, the cut of the band's rows, and not in the grid script, which did what it is meant to for the rows that it was given: the top's floorplan settings now keep the cut inside the band's halo (``MACRO_ROWS_HALO_Y = 1.0``, commit 8503c4e), so the band keeps 24 whole rows under the channels and the partitions. The grid reports no unreached channel and removes no sliver, and the routed grid holds only the 0.544 um M7 straps.

A script of the project's own (``scripts/check_via_enclosure.py``, run as ``make checks-via-enclosure-sru_top``) judged every cut of every V7 via in the routed DEF against the M7 around it. In these runs it failed on its bad case and on the signed-off layout, and passed on the new one:

::

    VSS via7_8_32_1600_21_1_78_78 at (443.536, 7.280): 1 of 21 cuts not enclosed  miss
    VSS via7_8_32_1600_21_1_78_78 at (1.296, 7.280): 1 of 21 cuts not enclosed  miss
    via_enclosure_sru_top  2 of 3082 V7 vias with cuts not enclosed by M7

    via_enclosure_sru_top  every cut of 3075 V7 vias enclosed by M7

These figures are those runs'. The script was withdrawn in release 1.1, with its bad case and its row in the targets, because V7.M7.EN.1 is a rule of the kit's DRC deck and the sign-off command's drc check makes that check.

SRAM clocks in the partition
----------------------------

The SRAMs took one copy of their nearest leaf for both clock pins, which the tree stage moved to the mean arrival of all registers. The transmit FIFO's write data comes from the staging registers behind their clock gate, whose mean lies some 10 ps after the registers on the read side, and on the signed-off views the write clocks arrived 41.1 and 47.6 ps ahead of them at the slow corner. Each SRAM clock pin now takes a copy of its own, moved to the mean late arrival of the registers that exchange data with it: those that feed the inputs that the pin checks, and for the read clock also those that capture the read data, as the SRAM's timing arcs name them. The copy's input climbs the tree or takes delay copies in front, and the copy then takes the buffer size and flavour that lands it nearest (commit dfb222f). The tree stage lands every pin within 2 ps of its target:

::

    [INFO FLW-0934] u_tx_fifo.u_memory.u_high/wclk: BUFx4_ASAP7_75t_SL, late clock arrival 225.1 ps at the slow corner, the mean of its 539 feeding and 0 capturing registers 225.1 ps
    [INFO FLW-0934] u_skew_buffer.u_memory.u_high/rclk: BUFx12_ASAP7_75t_L, late clock arrival 214.9 ps at the slow corner, the mean of its 16 feeding and 306 capturing registers 216.4 ps

The clock check now judges each SRAM pin against the same registers (commit 996c17f). On the partition's sign-off parasitics its worst pin is the transmit FIFO's low write clock, 5.1 ps early at the slow corner, and the read clock of the same half, 4.6 ps early at the fast one.

Partitions at the top
---------------------

The top's tree stage takes each partition's insertion delay from its slow and fast views, midway between their clock tree paths at the pin's slew, and adds a copy of the driver in front of the pin while that brings the partition's registers nearer the strip's mean at the worse corner. Each view is written in a session of its own with one corner's libraries: the logs of ``make sru_module-abstract`` read 15 SS, TT or FF libraries and the SRAM's typical one, and the clock-to-output of ``rx_out_valid`` at its smallest load reads 307.8, 208.9 and 153.9 ps.

On the trial layout of the top's seventh sign-off run this estimate read partitions 1 and 7 at -12.5 and -4.2 ps at the slow corner when their buffers were chosen, and the clock check read -37.5 and -32.2 ps. The same estimate, taken again on that layout's stage databases, read -21.4 and -13.6 ps at the end of the tree stage, after the repair, and -37.7 and -31.2 ps on the routed wires of the flow's extraction, within 1 ps of the check. The views gave the right insertion. The trial's partitions moved against the strip after their buffers were chosen, by some 10 ps in the tree stage's repair and some 15 ps more in routing. On the new layout the partitions moved by 5.7 ps at most from the end of the tree stage to the clock check on sign-off's views, and on the routed wires of the flow's extraction the estimate stood within 2.1 ps of that check at both corners. The midpoint of the views' clock tree paths stands for the registers' mean only while the partition's SRAMs lie within the registers' spread, as they now do.

The tree stage now also reports each partition's registers against the strip's after its repair (``FLW-0945``), so that a move there shows in the log (commit 195015e).

Hold at the fabric inputs
-------------------------

The layout with whole band rows read hold +3.5 ps at the fast corner in sign-off, from ``fab_tx_flit[234]`` into ``u_dispatch.input_slot[0].flit[234]``, whose clock comes 42 ps after the reference register's through the slot's clock gate. The routing stage read +11.1 ps on the same wires, because its port delays still counted from the reference register of the tree stage. The top's constraints after the tree now stand in ``flow/sru_top/layout_constraints.tcl``, and a hook after detailed routing reads them again on the extracted wires and repairs hold to 10 ps (commits 6d98bf2 and 50068a4). It inserted 1,801 hold buffers and resized 157 cells, 0.2% of the cell area, and detailed routing ended with no violation.

Result
------

=====================================  ==============================  ==========================================
figure                                 before                          after
=====================================  ==============================  ==========================================
V7 vias with a cut not enclosed        2 of 3,082                      0 of 3,075
M7 grid shapes narrower than 0.544 um  5 of 32 nm, 10 of 160 nm        none
whole rows in the PHY band             20, and four cut into slivers   24
SRAM pins against their registers      41.1 and 47.6 ps early (SS)     -5.2 to +3.9 ps (SS), -4.6 to +2.7 ps (FF)
partitions against the strip           within 11.6 ps, trial -37.5 ps  -4.2 to +5.9 ps (SS), 0.0 to +7.2 ps (FF)
top clock check items within 30 ps     64 of 80 (SS), trial 78         80 of 80 at both corners
partition setup, SS                    +61.1 ps                        +71.0 ps
partition hold, FF                     +11.1 ps                        +11.5 ps
top setup, SS                          +40.5 ps                        +56.1 ps
top hold, FF                           +9.7 ps                         +13.3 ps
partition static IR drop (limit 0.5%)  0.479% on VDD                   0.296% on VDD, 0.427% on VSS
top static IR drop (limit 2.0%)        1.654% on VDD, 1.62% on VSS     1.657% on VDD, 1.622% on VSS (estimate)
global route edges over the reserve    1,620                           5,197
=====================================  ==============================  ==========================================

The before column is the signed-off layouts of the partition's third and the top's sixth sign-off run, with the clock figures of Flat timing of the top across both levels. The after column comes from ``build/signoff/module_try_2`` and ``build/signoff/top_try_2`` and from the clock checks on their views, and the partition's drop from its ``--only power,ir`` run. Paths through the SRAMs and their power rest on the SRAM's typical-only view, so they are estimates.

The top's drop is an estimate of another kind too. The top takes each partition's power from a passing whole run of the partition, which this build folder lacks, so ``--only ir`` read 0.757% with the partitions at no power at all. The figure above comes from a copy of the top's configuration outside the repository that gives each partition the 37.436 mW of its own ``--only power,ir`` run (``power.macro_mw``), against 37.42 mW in the sixth run. It reads 318.4 mW in all, worst inside partition 4's footprint as before:

::

    drop/VDD  1.6574 % (at most 2), 11.6 mV at partition[4].u_module (250.02, 59.217)
    drop/VSS  1.6224 % (at most 2), 11.4 mV at partition[0].u_module (28.836, 58.833)

With the partition's own drop the two levels drop at most 1.95% on VDD and 2.05% on VSS, against the 2.5% of the requirement (2.13% before).

Other runs on the new views
---------------------------

``signoff run signoff/sru_top.toml --only drc -j 4`` passed its 3 items in 4,670 s on the new layout, with the note that the deck ran on 180 of the die's 900 windows. Which windows it drew was not read, so the places of the old arrays may lie outside them, and the via check stands for the rule there. Flat timing on the views of both levels (``make checks-flat-func-slow`` and ``checks-flat-func-fast``) passed, with setup +56.1 ps from ``u_row_scheduler.room[0]`` to ``u_dispatch.module_valid[0]`` at the slow corner and hold +11.5 ps inside partition 5's skew buffer at the fast corner, against +33.9 and +10.7 ps before.

Open and unchecked
------------------

Neither level had a whole sign-off run, and the shift mode's flat timing, the scan, four-state and SLVT checks were not run on the new netlists. The top's drop with the partitions' power rests on the copied configuration above. The partition's worst VSS drop, 0.427% against its 0.5%, lies at one of the new SRAM clock buffers (``memory_clock_2_buffer``, a BUFx12f). The global route of the new top ends with 5,197 gcell edges over the router's reserve, against 1,620 on the signed-off layout and 1,936 on the trial, all with free tracks and nearly all in the strip, and detailed routing ended clean. The reason was not traced.
