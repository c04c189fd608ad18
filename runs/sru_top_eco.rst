Functional ECO of release 1.1
=============================

The ECO adds ``STATUS`` bits 2 and 3 (Interface, Masks) to the routed top of release 1.0 (Specification, Functional ECO). It starts from the final database of the top's timing ECO in the release run's build of commit 8db3b64, and its scripts are ``scripts/eco_cones.py`` and ``flow/sru_top/eco_function.tcl``, run by ``make sru_top-eco-status``. That target runs at commit e333632. The figures below come from the release run of release 1.1, ``make signoff`` in a clean clone of commit e333632 (Release run, Release 1.1), whose ECO stage gave the same layout, cell for cell and wire for wire length, as the first runs of the stage on the build of commit 65570be. The stage took about a minute.

Cones
-----

The changed RTL, synthesized by the released top's script, holds 15,518 cells against the released top's 15,614. Its netlist differs from the released one in far more places than the change, because synthesis maps some unchanged logic another way. The cone script found 14 registers whose inputs see other registers or ports than before. Random patterns over those points found ten of them equal to the released function, the aligner's ``window`` bits 1 to 6 and the row scheduler's ``new_row`` bits 4, 5, 7 and 8, and left four:

::

    4 registers (2 new), 47 cells in their cones, 53 new nets
      new u_mask_control.mask_refused$_DFFE_PP_: D
      new u_mask_control.own_mask_short$_DFFE_PP_: D
      changed u_ring.u_snapshot_crossing.held_data[2]$_DFFE_PP_: D
      changed u_ring.u_snapshot_crossing.held_data[3]$_DFFE_PP_: D

The cones reach back to the core's copy of ``TX_MASK``, the far own-mask register, the sample delay, the core reset's pipeline and the snapshot's handshake. They copy the reset's inverter chain and the combined count, which the released netlist also holds, rather than tapping internal nets of the released logic, whose names synthesis does not keep. The old logic of the two snapshot bits, a gate each, stays in place without a load, because no cell of the released layout may be removed.

Layout
------

::

    [INFO FLW-0961] u_mask_control.mask_refused$_DFFE_PP_ clocked by leaf net clknet_leaf_34_clk of u_ring.u_tx_mask_crossing.destination_data\[3\]$_DFFE_PP_
    [INFO FLW-0961] u_mask_control.own_mask_short$_DFFE_PP_ clocked by leaf net clknet_leaf_34_clk of u_ring.u_tx_mask_crossing.destination_data\[3\]$_DFFE_PP_
    [INFO FLW-0962] 49 cells added, 851 filler cells removed
    [INFO FLW-0963] 83 nets to route again
    [INFO DPL-0001] Placed 886 filler instances.

The new cells went to the mean of the cells on their nets and were legalized with every other cell locked, into the room of the 851 filler cells within 1 um of them. One leaf of the core clock's tree changed: ``clknet_leaf_34_clk`` took the two new registers as sinks. No tree cell was added, moved or resized. The 83 nets whose pins changed lost their wires. The global router routed them incrementally with an overflow of 5 on the first pass, which its reroute cleared, and the detailed router went from 131 violations to none in six iterations.

Results
-------

====================================  =====================  =========================================================================
figure                                release 1.0            release 1.1 ECO
====================================  =====================  =========================================================================
cells added, moved, removed, resized  none                   49, 0, 0, 0
nets rerouted (frozen check)          none                   212
setup, sign-off (SS, both modes)      +10.2 ps               +10.2 ps
hold, sign-off (FF, both modes)       +12.6 ps               +12.6 ps
top cell area                         4,143.4 um2            4,148.4 um2
top placed cells                      36,470                 36,519
top SLVT share                        14.2%                  14.1%
power, TT (estimate)                  329.32 mW              329.34 mW
flat timing, setup and hold           +18.8 and +6.6 ps      +18.9 and +6.8 ps
partition pins, second budget set     all 24 groups met      all 24 groups met, worst setup +10.3 ps (shift ``scan_out``, partition 7)
====================================  =====================  =========================================================================

The frozen check kept the ports, placement, pins, pin order, outline and clock tree of the released layout, the two new registers excepted as new sinks of the tree, and the goals on the frozen figures held. The router moved 129 nets besides the 83 touched ones to clear its violations. Equivalence with the changed netlist, the RTL check against the patched RTL and the bench with the patched bench passed.

Not checked
-----------

* The cone script's random patterns are no proof. Sign-off's equivalence check proved the final netlist equal to the changed netlist.
* The new registers are not on a scan chain, so stuck-at faults in their cones are not tested by scan. The scan check traced and shifted every chain of the ECO'd top as before.
