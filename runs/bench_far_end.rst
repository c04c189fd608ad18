Far end in the testbench
========================

The testbench gained a far end, the runs that the protocol models' counterexamples call for (Protocol model, Testbench runs) and the runs of the rules' edge cases. Every run was made on two versions of the RTL: that of commit 7d23624, before the rules P1 to P6, and that of main, at commit f4920de and again at commit 6339a05, which implement them. The bench is that of commit 0ccdd25. The runs were made with the bench built as sign-off builds it, one run a thread, and with ``signoff run signoff/sru_top.toml --only design,bench -j 3`` and ``signoff run signoff/sru_module.toml --only design,bench -j 3``, and their coverage and mutants with ``--only design,bench,coverage,mutants -j 3``, each into a folder of its own.

Far end
-------

The far end was to be a second ``sru_top`` cross-connected to the first through the PHY model. A trial bench with that second instance, and with a probe of ``rx_align_run`` at a partition pin, failed sign-off's design and bench checks:

::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/sru_tb.sv:75 dut.partition
    fail dut: sru_top must stand once, as dut; found: sru_tb.dut, sru_tb.far

The far end is therefore a model of a second die in the testbench, written from Interface. It has its own fabric, transmitter, receiver, core reset and ``TX_MASK`` register with a ring reset, and the PHY model gives each module its own skew in each direction. It sends 64 quiet slots after its core reset, sets marker bit 160 while its receiver runs, raises its ready by the rules of Interface, Resets, and takes the far receive state only from modules of its receive mask, as the design on main does. Its receiver aligns by the window of Interface, Alignment and delivers or loses each of the design's flits, and a loss outside what a core reset allows fails the run. Because the far end is a model, the design's own behaviour as the other die of a reset (the die whose ready must stay low until the reset die has aligned) is checked on the design's transmit port and on the far end's ready, not on a second design.

``mask`` at both loads, ``core_reset``, ``far_reset`` and ``ring_reset`` use the far end. ``workload``, ``latency``, ``five``, ``errors``, ``skew``, ``ring`` and ``dead_lane`` keep the loopback, because they test the receive path on the design's own rows, and the loopback needs no model of the transmitter.

Aligner start
-------------

The start cannot be probed at the partition pins, which the bench may not reach, and sign-off builds the bench without the RTL's assertion of the 3 cycles. The ``workload`` run places it from every flit that comes back. With the stages of Interface, Alignment, a flit in position 0 to 2 of row ``r`` is on ``fab_rx`` in cycle ``P+d+2r+7``, where the last module of the mask has the marker's beat 0 on its PHY input in cycle ``P`` and the start follows the detect by ``d`` cycles, one cycle later in positions 3 to 5. The figure therefore rests on the receive pipeline's other stages being as Interface gives them, and it cannot tell one partition's start from another's. Sign-off took ``bench_align_start_min_cycles=3`` and ``bench_align_start_max_cycles=3`` at both levels on main.

RTL without the rules
---------------------

Every run fails on the RTL of commit 7d23624, first at the quiet slots that every run checks after its core reset, and in the runs with traffic at the marker bit 160 that the old RTL never sets:

::

    BENCH FAIL cycle 97: module 0: beat 5352552d524f572d4d41524b455200ff in quiet cycle 0 after a core reset is not a scrambled idle beat
    BENCH FAIL cycle 97: first marker 0 cycles after the core left reset, expected after 64 idle slots in cycle 128
    BENCH FAIL cycle 4199: fab_tx_ready rose while the last far marker reported the far receiver unaligned

To see what else each run catches, the runs were also made with a local variant of the bench that leaves out the checks of P1 and P2 and lets the far end raise its ready without bit 160. The variant was not committed. The ``skew`` and ``dead_lane`` runs stop at their first rule's failure, so a second variant also left out the step that fails first (``skew`` without the marker period step, ``dead_lane`` without the join 129 cycles ahead). The lines below are the first of each rule.

===============  ====  ==================================================================================================================================
run              rule  first failing line on the RTL of commit 7d23624, P1 and P2 checks left out
===============  ====  ==================================================================================================================================
``far_reset``    P1    ``far end: flit 3681 accepted in cycle 5429 was lost, after the far marker reporting the far receiver unaligned reached the design in cycle 5423``
``core_reset``   P2    none; the full bench fails it at ``first marker 0 cycles after the core left reset, expected after 64 idle slots in cycle 128``
``mask``         P3    ``REALIGNS after module 3 joined 129 cycles ahead of the reads reads 00000000, expected 00000001``
``dead_lane``    P3    ``no realignment when module 3 joined 129 cycles ahead of the reads``
``skew``         P4    ``fab_rx slot 1: expected flit 18403 (sent in cycle 10349 on module 1), seen a payload that was never sent``
``errors``       P5    ``REALIGNS after a marker missed on every module reads 00000001, expected 00000002``
``errors``       P5    ``fab_rx slot 2: expected flit 86007 (sent in cycle 32905 on module 2), seen flit 86001``
``dead_lane``    P6    ``fab_rx slot 1: expected flit 107524 (sent in cycle 44207 on module 4), seen a payload that was never sent``
``skew``         P6    ``5 flits delivered after module 1's marker landed out of place at 140 cycles of skew``
===============  ====  ==================================================================================================================================

The ``workload``, ``latency``, ``five``, ``ring`` and ``ring_reset`` runs pass with the variant, as expected, since their cases are choices that the old RTL already made. The ``mask`` runs pass their joins two cycles behind the reads, the form of P3's model trace, because the old RTL does not keep a detect from one marker to the next; the join 129 cycles ahead was added to the run so that it fails. The ``skew`` run passed its step at 140 cycles with the first version of its check, which looked for rows only from 200 cycles after the marker; the check now starts 6 cycles after the marker lands out of place, and the old RTL then delivers 5 flits.

RTL with the rules
------------------

All twelve runs pass on main at commits f4920de and 6339a05, at both levels. The ``five`` run's realignment with module 3 outside the mask, ahead and failing its checks, was also run on the RTL of commit 61411ac, which still opened an alignment on any module's detect. It never aligned again:

::

    BENCH FAIL cycle 24888: traffic did not resume within five marker periods after module 1 lost two markers, with module 3 ahead and failing

=================================  ===========================  ===================================================
item                               before (bench of d3986c3)    after (bench of 0ccdd25, RTL of 6339a05)
=================================  ===========================  ===================================================
runs                               11, loopback only            12, 4 with the far end
simulated, all runs                134 us                       362 us, the longest ``dead_lane`` at 76 us
processor time, all runs           5.7 s                        18.6 s, ``dead_lane`` 3.4 s
``--only design,bench``, top       42 s                         79 s (bench check 76 s)
``--only design,bench``, module    not measured                 68 s (bench check 65 s)
figures                            throughput 767.25 both ways  the same, latency 8 and 8, aligner start 3 and 3
top mutants, all and control       26 and 19 of 30 and 20       27 and 18
partition mutants                  29 and 16                    29 and 16, both marker age mutants caught
top lines and branches             98.7% and 97.6%              99.8% and 98.2%
=================================  ===========================  ===================================================

The before column's mutant and coverage figures are CI's at commit d3986c3, on the old RTL. The after column's come from runs of ``--only design,bench,coverage,mutants -j 3``, which took 12 minutes 43 seconds at the top and 13 minutes 36 seconds at the partition. CI runs both levels at once with four threads each, and ``make ci`` was not run, so its time with this bench is not measured.

The two mutants of the skew buffer's marker age survived the first runs on main, because no run let a module that was not read reach an age of 128 beats while the path could still act on it. A join 129 cycles ahead of the reads does so: the aligner refuses the detect, pauses, and module 3, now in the mask and not read, reports its overrun 128 beats after its marker. ``dead_lane`` compares the rows lost with that join and with joins 200 and 304 cycles ahead, where the report comes while module 3 is still out. On main they lost 2,049, 2,003 and 2,003 rows. The first top-level mutant run on main caught only 25 of 30, under the bar of 26. Its two new survivors in the aligner (a start whose detects all come in one cycle, and a marker missed on every module but one) are caught since ``ring_reset`` gives every module the same skew and ``errors`` damages a marker on seven modules.

Failed or unchecked
-------------------

* The far end is a model, not the design, so the design is never the far end of itself across a core reset. P2 is checked on the design's own quiet slots and on the model's ready.
* The aligner's start is inferred at the fabric port, not measured at the partition pins.
* The bench takes the far receive state from every far beat 1 that passes its checks, where Interface, Resets counts only beats of modules in the receive mask that arrive while this end's receive path is aligned, and it does not know the cycles in which that path is not aligned, which take ready low 2 cycles later. It therefore lets ready fall without a far marker only where a run has opened a window for a realignment, or within three marker periods of a far core reset, and does not check the cycle of that fall. ``errors``, ``skew``, ``dead_lane``, ``far_reset`` and ``mask`` have such falls.
* No run covers ``model_alignment_pause_past_window``: a join landing in the first cycle of a pause whose window has already passed, which needs a running module at the far end of the detect span.
* A far flit may be lost from a core reset of the design until the far end's ready falls or the design's receiver has aligned again. The bench does not know the latter and allows losses up to the fall.
* Gate-level simulation of the new runs was not run. Their simulated time is 2.7 times the old runs', and sign-off repeats them from four starts on two netlists.
* The dispatch's hold register (``sru_top_dispatch.v``, lines 149 and 150) is not reached by any run, before or after.
* Survivors at the top: the row scheduler's modulo subtraction, a bit of the counter snapshot's reset value, ``test_mode`` in the reset synchronizer, the FIFO's read enable and the paused state's stop. At the partition: the FIFO's read enable, the framer's command hold, the snapshot's load condition, the output register's clear and the framer's load of bit 160 out of reset.
