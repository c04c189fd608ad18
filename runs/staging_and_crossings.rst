Transmit staging and the crossing words
=======================================

Two faults of the RTL of release 1.2 were mended for release 1.3, each with a bench phase that fails on the old RTL and passes on the new. The runs below are Verilator builds of the bench through ``scripts/run_bench.sh``, and the simulator's runs of ``make checks-bench-old-rtl``.

Staging overflow at five modules
--------------------------------

At eight modules with ``TX_MASK`` = ``0x1f`` written before ``fab_tx_ready`` rises, a fabric that uses each credit in the cycle after its return (reaction time 0) and sends as many flits as it holds credits, up to three, overflowed partition 3's staging about 21 cycles after its first flit. The mover worked only on the staging head and was held off in both cycles of a bypass, dropping its half-written word each time. Once the FIFO of module 3 ran empty, every data command bypassed, the mover never completed a flit, and staging lost one flit a slot while the burst brought six every five slots. The staging depth of 4 was derived with a mover that goes on with the next staged flit while the head is bypassed (Credit pool and staging), which drains up to two flits a slot.

The mend gives staging a second read port, so that the mover works on the next staged flit in both cycles of a bypass and the bypass reads its own flit on the other port. With that alone, the same burst lost a flit in partitions 0 and 1 at reaction time 0: staging held four flits, and a new flit loaded into the entry that a release freed at the same edge was cleared by the release. The derivation counts the flits held after each edge, with a leaving and an arriving flit in one entry, and the RTL now lets the load win (commit 770e79c).

=====================================================  ==========================================================  ===========================
bench phase at the start of ``five``                   RTL of release 1.2 (commit 60ab4e1)                          RTL of commit 770e79c
=====================================================  ==========================================================  ===========================
``0x1f`` from ready's rise, reaction 0                 fails: module 3, row 17, data flit CRC error, staging        639.38 bits per cycle out
                                                       assertion                                                    and back
``0x1f`` from ready's rise, reaction 1                 not reached                                                  639.38 out and back
``0x1f`` from ready's rise, reaction drawn per credit  not reached                                                  639.38 out and back
=====================================================  ==========================================================  ===========================

With the second port alone (commit fce10df) reaction 0 still failed at masks ``0x1f``, ``0x37``, ``0x3e`` and ``0xf8``, while reaction 1 to 4, the draw per credit and six modules passed. The second read port added about 58 um2 to the partition's synthesis and took its start utilization to 55.0%, over the floorplan check's bound. Selecting each port's word with one select of entry and half brought it back to 54.9%, and the final RTL synthesizes to 8,837 cells and 2,621.5 um2 at 54.8% (commit 770e79c). The bench runs at eight modules only; six modules were not run, and the staging search of Credit pool and staging covers five and six active modules.

Snapshot words across a core reset
----------------------------------

A core reset cleared the snapshot's held word together with its request, while the ring side, whose synchronizer had already taken the request, could still load the word. ``STATUS`` read ``00000000`` in reads served from a few cycles after the reset acted to about 20 cycles after the core left it, and a partition's ``MARKERS`` read 0 during the reset. The same crossing carries ``REALIGNS``, ``LOST_ROWS``, every partition's counters, and ``TX_MASK`` into the core under a ring reset.

In the mended crossing the held word has no reset and changes only as a new request rises. A reset of the source withdraws the request, and the next word waits ``SETTLE_CYCLES`` after the reset: 32 ``clk`` cycles for the snapshots and 2 ``ring_clk`` cycles for ``TX_MASK``, each at least three cycles of the receiving clock, the longest that a withdrawn request can still be taken. In reset the destination's acknowledge follows the request without taking the word, so that it falls only once the request is seen low. Without a reset on the word, no word is offered before the first load after power-up either. The sign-off configurations' reasons for the qualified crossings now say this.

==========================================================  ======================================  ============================
bench phase at the end of ``ring``                          RTL of release 1.2                      RTL of commit 770e79c
==========================================================  ======================================  ============================
18 core resets of 2 to 7 edges at three ring clock phases,  fails: ``STATUS`` reads ``00000000``,   every read as before the
``STATUS`` and ``MARKERS`` read in every ring cycle         served in cycle 10767 after a reset     reset or after it; 10 or 11
                                                            that ended in cycle 10764; 10 of 18     reads after each reset still
                                                            resets fail                             from before it
==========================================================  ======================================  ============================

Not checked
-----------

No bench phase puts a ``TX_MASK`` write in flight at a ring reset (Design review, M8), so the ``TX_MASK`` crossing's mend is covered by the reasoning above and the common RTL, not by a run. The settle counts rest on the clock periods of the specification: a ``ring_clk`` period over 10 ns would need a larger ``SNAPSHOT_SETTLE_CYCLES``.
