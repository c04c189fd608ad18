Equivalence of the top with release 1.1
=======================================

Release 1.2 lays the top out again from ``rtl/``, which now holds the change of release 1.1, while release 1.1 made the same change as a functional ECO on the routed 1.0 top. ``make checks-release-equivalence PREVIOUS_NETLIST_sru_top=FILE`` proves the new top's final netlist equal to the previous release's in function mode. The candidate is the sign-off run's ``build/signoff/sru_top/layout/final.v`` unless ``RELEASE_NETLIST_sru_top`` names another. Without ``PREVIOUS_NETLIST_sru_top`` the target stops with an error. For release 1.1 the netlist is the one that its sign-off run exported from the ECO'd layout, ``build/signoff/sru_top_eco/layout/final.v`` in the release run's build of commit e333632.

What the proof holds and leaves out
-----------------------------------

=================================  ==========================================================================================
item                               treatment
=================================  ==========================================================================================
``scan_en``, ``test_mode``         held at 0, the function mode
``scan_out``                       taken off both netlists by ``scripts/netlist_without_ports.py``, since the new layout orders the chains anew
``scan_in``                        kept as inputs, which reach no register with ``scan_en`` at 0 but still reach the partitions' scan pins
partitions (``sru_module``)        eight black boxes from the partition's Liberty view, compared at their 467 input pins each, with their outputs free
registers                          every register paired with its partner by name, and a register without one ends the run with no answer
clock gates                        paired as registers by name, so a clock gate that the layout clones has no partner and fails the run
clocks                             ``clk`` and ``ring_clk``, with no search for glitches on clocks and resets, and crossings left to sign-off
shift mode and test mode           not proved, and left to the scan shift check
=================================  ==========================================================================================

Only exit status 0 passes. Registers are compared from the first cycle, state by state, so no reset sequence is assumed.

Runs
----

The release run of commit 60ab4e1, release 1.2, gave the top's final netlist, and the target proved it equal to release 1.1's. The 1.1 netlist was made again on the same machine: in a clean clone of commit e333632, ``make sru_top-eco-status eco-sources`` built the partition, the 1.0 top and the ECO, with the partition's sign-off netlist and parasitics taken from the 1.2 release build, since the partition is the same and that commit's top flow reads them from the partition's sign-off run, and ``signoff run signoff/sru_top_eco.toml --only parasitics`` exported the ECO'd layout's netlist. The partition's final DEF of that build equals the 1.2 release build's byte for byte. The 1.1 release run's own netlist is no longer on disk, so the rebuilt one was not compared with it; its register and clock gate counts are those that the record of that run gives.

::

   make checks-release-equivalence PREVIOUS_NETLIST_sru_top=.../e333632/build/signoff/sru_top_eco/layout/final.v \
     RELEASE_NETLIST_sru_top=build/signoff/sru_top/layout/final.v

Verdict: equivalent (exit 0), 17,283 compare points, all compared, 2,931 registers paired by name with no clone or rename, 1,858 outputs and 3,736 partition pins compared, in 5 s of wall time (3.5 s in the tool at four threads). The 1.2 netlist holds 2,912 scan flip-flops, 12 plain flip-flops and 7 clock gates, against 2,910, 14 and 7 in the 1.1 netlist.

The first candidate, commit 4f38554, was proved equal to the 1.1 netlist of that commit's release build in the same way: equivalent, 17,283 compare points, in 4.4 s at two threads. Its netlist also held 2,912 scan flip-flops, 12 plain flip-flops and 7 clock gates: the two new registers of the mask control are scan flip-flops now, paired by name with their plain partners of release 1.1, and the top, synthesized again from the RTL, no longer carries the snapshot bits' old logic that the ECO left unloaded.

Before the layout existed, the target was run with ``RELEASE_NETLIST_sru_top`` set to other netlists, at three threads, each from the inputs named below:

* 1.1 final: ``build/signoff/sru_top_eco/layout/final.v`` of the release run of commit e333632.
* 1.1 synthesized: ``build/sru_top_eco/flow/results/asap7/sru_top/base/1_2_yosys.v`` of the same build.
* 1.2 synthesized: ``make sru_top-synth`` in this build, at commit e40849c. It is byte for byte the 1.1 synthesized netlist, because the RTL and the synthesis script are the same.
* 1.0 final and 1.0 synthesized: ``build/signoff/sru_top/layout/final.v`` and the synthesized netlist of the release run of commit 8db3b64, which lack ``STATUS`` bits 2 and 3.

==================  =========================  ===================  ===========  =========  =========  =========
previous (golden)   candidate                  verdict              registers    outputs    box pins   seconds
==================  =========================  ===================  ===========  =========  =========  =========
1.1 final           1.2 synthesized            equivalent           2,931        1,858      3,736      3.8
1.1 synthesized     1.2 synthesized            equivalent           2,931        1,858      3,736      2.5
1.1 synthesized     1.1 final                  equivalent           2,931        1,858      3,736      3.2
1.1 final           1.1 final                  equivalent           2,931        1,858      3,736      2.7
1.0 final           1.0 final                  equivalent           2,929        1,858      3,736      2.8
1.0 final           1.2 synthesized            no answer (exit 2)   2 unpaired                         13.2
1.0 synthesized     1.2 synthesized            no answer (exit 2)   2 unpaired                         14.9
1.1 final           1.0 final                  no answer (exit 2)   2 unpaired                         16.5
1.1 final           1.2 synthesized, altered   not equivalent       2 differ                           3.0
(none)              build's final netlist      error                                                   0.7
==================  =========================  ===================  ===========  =========  =========  =========

The seconds are the target's wall time, the netlist copies included. The registers count the 2,910 scan flip-flops, 14 plain flip-flops and 7 clock gates of the 1.1 top, and 2 fewer plain flip-flops in the 1.0 top. The outputs are every output port but the ten ``scan_out`` bits.

Every run against the 1.0 netlists stopped at the two registers that 1.0 lacks::

    diagnosis: registers without partner (none found): candidate u_mask_control.mask_refused$_DFFE_PP_, candidate u_mask_control.own_mask_short$_DFFE_PP_
    Verdict: INCONCLUSIVE (exit 2): unmatched-registers a port or a register's pin rests on a register that has no partner, ...

The altered candidate is the 1.2 synthesized netlist with the data inputs of those two registers swapped by hand, in the build folder. It was found at both registers::

    diagnosis: points that differ, with registers paired by name or behaviour (2): u_mask_control.mask_refused$_DFFE_PP_:data, u_mask_control.own_mask_short$_DFFE_PP_:data
    Verdict: NOT-EQUIVALENT (exit 1)

Not run
-------

The mode with the scan ports free, and a proof that the partitions are the same, were not run; the partition's netlist is that of release 1.1, unchanged.
