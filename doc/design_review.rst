Design review
=============

The SRU's design was reviewed before any design work, by reviewers who had no part in it and worked concrete cases through it step by step. Findings R1 to R15 come from that first review. The design was then changed, and the changes were reviewed in the same way, which gave cases S1 to S5. The protocol models later found six rules that the specification had left out, listed as P1 to P6. The specification and interface were changed for them, and a review of the changed documents in the same way gave cases Q1 to Q13. That review ran while the RTL of the six rules was being written, and the RTL was then changed for Q1, Q2 and Q4. Q14 was found later, while the documents were brought up to date, and the RTL was changed for it too. The refused-mask bits of release 1.1 were reviewed in the same way, which gave cases M1 to M16. The specification carries every fix, and the six rules stand in Specification, Protocol rules. Each row names the testbench run, model or check that covers it and the result of that run. Testbench runs are named by their test plusarg, and the Murphi models by their runs in Protocol model, Results. A result is pending until its run has passed, and open where no fix is in the design.

Results
-------

The results in the tables come from the runs below.

================  ===================================================================  ==================================================================
run               what was run                                                         result
================  ===================================================================  ==================================================================
bench             the testbench's twelve runs in the whole sign-off runs of both       16 of 16 items pass at each level, every run among them.
                  levels at commit eda977b, with the RTL of the rules and the far end  Throughput 767.25 bits per cycle out and back, transmit and
                                                                                       receive latency 8 cycles each, aligner start 3 cycles
mutants           sign-off's mutant check at the partition and at the top              2 of 2 items pass at each level
models            ``make model`` (Protocol model, Results)                             all five model runs pass with the rules as built. Every case is
                                                                                       refused but two, which are listed misses
reference model   ``python3 model/derive_sizes.py`` (Credit pool and staging)          full rate at five and six modules for reaction times up to
                                                                                       ``R_MAX``, ``C0`` = 27, ``STAGE_DEPTH`` = 4
partition         the partition's sign-off, fourth run (Runs, Sign-off of the          SIGNOFF PASS, setup +30.7 ps, hold +8.6 ps, IR drop 0.351% of 0.5%
                  partition)                                                           (SRAM paths and power are estimates)
top floorplan     ``make sru_top-ir`` at six modules on the partition's own abstract   worst static IR drop 1.01% (VSS) against 2.0%, on a planning
                  (Runs, Floorplan, grid and IR drop of the top)                       power density
================  ===================================================================  ==================================================================

The bench and mutant results in this document come from the release run, ``make signoff`` from a clean checkout of commit 28b597d, in which both levels gave SIGNOFF PASS with the RTL of the rules and the bench of every Q row (Runs, Release run, Earlier release run). The release run of commit 8db3b64, whose RTL and bench are the same, passed the bench, coverage and mutant checks at both levels again (Runs, Release run). Earlier results named in the rows came from the whole sign-off runs of both levels on the RTL of the rules (Runs, Sign-off of the partition, fourth and fifth runs, and Sign-off of the top, eighth run). The models take bit 160 from the receive mask only, as the RTL does, but their lanes are at most one slot late, so they do not show the case of Q1, which the bench shows.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 26 17 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - R1
     - Module 3 is marked out by the local ring. The local receiver switches to five modules while the far transmitter still stripes over six, so one flit in six is dropped without an error.
     - serious
     - A direction's mask belongs to its transmitter and travels in its markers. A receiver applies a received mask from the next row. S1 refines the transmitter's mask.
     - ``mask``, marking out on one end in traffic and checking both directions. ``messages`` with both directions.
     - pass in bench (``mask``, ``errors``) and ``messages_masks``
   * - R2
     - Light load with nearly all credits at the fabric and a mask change pending. A credit stop withholds nothing, and flits striped under the old mask leave after the marker that announced the new one.
     - serious
     - A row's slot, index and mask are fixed when it is opened, so old-mask rows leave before the marker. The credit stop is dropped.
     - ``mask`` out and back in at full and at light load with queued rows. ``messages``.
     - pass in bench (``mask`` at full and light load) and ``messages_masks``
   * - R3
     - ``rst_n`` alone for 20 cycles in full traffic. The flits are dropped and no credits return, the fabric keeps its count, and after the reset nobody holds a credit.
     - serious
     - ``fab_tx_ready`` is low in reset and until the pool is issued again. The fabric clears its count while ready is low.
     - ``core_reset`` in mid-traffic with a transfer in the first cycle after it, checking that traffic resumes at full rate.
     - pass in bench (``core_reset``, ``far_reset``)
   * - R4
     - One flipped bit in a marker on module 2. The aligner waits a whole marker period while the skew buffers wrap, and about 6,000 flits are lost without a flag.
     - serious
     - Markers are predicted and the descrambler restarts at the predicted row. One bad marker is counted and the reads go on. Two in a row or a misplaced marker realign, and the lost rows are counted.
     - ``errors`` with one damaged marker (no flit lost, counter moves) and with two in a row (realignment, loss counted).
     - pass in bench (``errors``)
   * - R5
     - Five modules at full burst close rows at window ends into rows of five and one flit, giving 384 bits per cycle against 640. Six modules with a marker and an odd credit loop lock near 614.
     - serious
     - A row stays open while a later flit can still make its slot, and flits fill the oldest open row.
     - ``workload`` at six modules with odd and even fabric reaction times, ``five`` at five modules. The reference model.
     - pass in bench (``workload`` at reaction times 4 and 3, ``five``) and the reference model
   * - R6
     - A lone flit in the second cycle of one window and another in the first cycle of the next both go to module 0, and the second overwrites the first in a one-flit staging register.
     - serious
     - Staging is deeper than one flit at every count and sized for the five-module burst. The dispatch record holds the waits.
     - ``workload`` and ``five`` with flits to one module in consecutive cycles (valids 001 then 111, lone flits across slot edges), and ``five`` with full bursts on modules 0 to 4 from ready's rise at reaction times 0 and 1 and drawn per credit, with an assertion on staging overflow.
     - pass in bench (``workload``, ``five``), with the one-flit assertion
   * - R7
     - Seven modules with an empty window between two rows. The transmitter counts only data rows and the receiver counts the idle row too, so they map the second row onto different modules and a flit is lost.
     - serious
     - The row index is the slot count since the last marker, idle and marker rows included, fixed when the row is opened.
     - ``messages`` at seven and eight modules with an empty window and a marker. A testbench build at the chosen count if ``NUM_MODULES`` moves from 6.
     - pass in bench at eight modules and in the ``messages`` runs
   * - R8
     - Positions 3 to 5 leave the merge a cycle after positions 0 to 2, so the last module's flit in position 5 reaches the receive limit.
     - serious
     - The marker detect compares the PHY port bits and is registered with the beat, which brings the reads a cycle earlier. Latency counts from the last module's second beat.
     - ``latency``, measuring every position.
     - pass in bench (``latency``), receive latency 8
   * - R9
     - A lone flit whose slot is taken by the marker leaves two cycles later and exceeds the transmit limit.
     - serious
     - Flits that find their FIFO empty bypass it. S4 moves the bypass one edge earlier.
     - ``latency`` with lone flits that meet the marker slot.
     - pass in bench (``latency``), transmit latency 8
   * - R10
     - A 40 um bump checkerboard gives one bump per 3,200 um2 a rail. Scaled from an ASAP7 case at about 1.8 W/mm2, the top's drop is about 1.9% against a share of 1.5%, and a block's about 0.2% against 1.0%.
     - serious
     - The limit is split as 2.0% top and 0.5% partition, and the top's drop is checked with the real bumps before placement.
     - IR check at the top's floorplan stage. Sign-off IR check at both levels.
     - pass at the top's floorplan and in both sign-off runs: 0.479% in the partition and 1.654% in the top, 2.13% in all (Runs, Sign-off of the top)
   * - R11
     - Hold inside a block reads 4 to 6 ps worse in flat timing, so a partition path repaired to 3 ps fails flat and only a new partition netlist mends it.
     - moderate
     - The partition repairs hold to 6 ps beyond the hold uncertainty.
     - Flat timing at the fast corner with the partition in every position.
     - pass in flat timing at the fast corner with the partition in all eight positions: worst hold +10.7 ps, at a partition port +15.9 ps, against the partition's own +11.1 ps (Runs, Flat timing of the top)
   * - R12
     - The locked cell ceilings are twice the estimates, so a design 1.5 times the estimate passes the size check. The throughput goal lay below the data rate.
     - moderate
     - No change to the ceilings, which allow for synthesis settings that move the count by half. Cell counts are reported against the estimates. The throughput goal is raised to the data rate.
     - Cell counts in the run table at each synthesis. ``workload`` throughput figures.
     - done, counts in Runs and in Specification, Module count. Throughput in bench
   * - R13
     - Skew above about 124 cycles overruns the earliest module's skew buffer, which delivers its flits 64 rows late with good CRCs.
     - moderate
     - A write that would overrun unread data stops the reads, realigns and is counted.
     - ``skew`` beyond the buffer.
     - pass in bench (``skew``)
   * - R14
     - After a core reset the far descrambler stays out of step until the first marker, 1,024 rows later.
     - moderate
     - The first fix made the transmitter's first row after a reset a marker. P2 replaces it with 64 quiet slots before the first marker, because a marker sent before a short reset must land on every module of the far receive mask before the first one sent after it. The far receiver can align on the first marker, 65 row slots after the reset, which is 128 cycles later than under the first fix.
     - ``core_reset`` and ``far_reset``, the first marker in cycle 128 after the quiet slots, and the far receiver aligned on it
     - pass in bench (``core_reset``, ``far_reset``)
   * - R15
     - The latency figures could be read from the loaded workload run, so a loaded latency would be judged against the limit.
     - moderate
     - Only the uncontended ``latency`` run reports the latency figures.
     - The testbench's run list.
     - pass, only ``latency`` reports latency in bench

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 26 17 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - S1
     - Module 3 is marked out on one die. Each transmitter ANDs its own register with the mask in use that it last received, which lacks module 3 on both sides, so the module can never return after it is marked back in.
     - serious
     - Beat 1 of each marker carries the sender's own mask register. A transmitter ANDs its own register with the far end's own register, samples the result at a fixed slot of each period and sends it in the next marker.
     - ``mask`` out and back in from either end. ``messages``.
     - fixed, own mask ANDed. Pass in bench (``mask``) and ``messages_masks``
   * - S2
     - After a core reset the first marker goes out before the core's copy of ``TX_MASK`` has loaded and before a far marker has arrived. It announces a mask that includes a module marked out, and data rows follow under it.
     - serious
     - After a core reset only markers and idle rows go out. ``fab_tx_ready`` stays low until ``TX_MASK`` has loaded, a far marker has arrived and a marker with the combined mask has gone out.
     - ``core_reset`` with a module marked out before the reset. ``messages``.
     - fixed, ready after reload, far marker and combined-mask marker. Pass in bench (``core_reset``) and the ``messages`` runs
   * - S3
     - A module marked back in is joined by a full realignment, because its receive side stopped while it was out. About 1,024 rows are lost each time.
     - serious
     - Markers go out on every module, and marker detection and skew-buffer writes stay clocked on a module that is out. An added module joins in step at its marker if that marker landed in time. Otherwise all reads pause at that marker and restart 3 cycles after its last detect.
     - ``mask`` back in with no row lost. ``dead_lane`` with the added module's marker late or missing. ``alignment``.
     - fixed. Markers on every module, receive writes kept, join in step or pause, pass in bench (``mask``, ``dead_lane``) and ``alignment``
   * - S4
     - With the row command at edge 4 and beat 0 at edge 5, a lone flit in the other slot phase waits one cycle more, and behind a marker its transmit latency is 9.
     - serious
     - The bypass moves one edge earlier, with the row command at edge 3 and beat 0 at edge 4, so that both slot phases stay within the limit.
     - ``latency`` with lone flits in both slot phases and at the marker slot.
     - fixed, latency 8 at worst. Pass in bench (``latency``)
   * - S5
     - The credit loop grows with the fabric's reaction time, so a fixed pool cannot sustain full rate for every reaction time, as the first version claimed.
     - serious
     - The fabric's reaction time is bounded by ``R_MAX``, which is part of the interface. The pool and staging are derived for it in Credit pool and staging. A slower fabric loses throughput, never data.
     - ``workload`` at reaction times up to ``R_MAX``, odd and even, and beyond it with no flit lost. The reference model.
     - fixed, ``R_MAX`` = 4 stated and ``C0`` derived. Pass in bench (``workload`` up to 3 cycles beyond ``R_MAX``) and the reference model

Protocol model findings
-----------------------

The testbench runs named here are those that Protocol model, Testbench runs proposes. The runs marked far end need a far end that is reset apart from the design. The six rules are built, and their bench runs are in Testbench with a far end. The far end is a model of a second die written from Interface, since sign-off takes the design only once in a bench.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 26 17 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - P1
     - The far die's core is reset during traffic. Its first marker after the reset arrives, this die keeps sending, and the far receiver drops up to a marker period of flits without notice.
     - serious
     - Bit 160 of a marker carries the sender's receive alignment, and ``fab_tx_ready`` falls on a far marker with it clear. Built with new partition ports, and with the fixes of Q1 and Q4.
     - ``model_messages_far_reset_loss``; ``far_reset``, far end, a far core reset alone in mid-traffic with a transfer in the first cycle after ready rises again
     - model case refused; ``far_reset`` passes at both levels and fails on the RTL of commit 7d23624 with a flit lost after the far marker reporting the far receiver unaligned
   * - P2
     - The far die is reset for less than the skew. Its last marker before the reset lands on a late module after its first marker after the reset, and raises ready before the far end has aligned.
     - moderate
     - After a core reset 64 idle slots go out before the first marker. Built. It replaces the fix of R14.
     - ``model_messages_short_reset``; ``core_reset`` and ``far_reset``, the design's quiet slots and first marker in cycle 128
     - model case refused; both runs pass at both levels and fail on the RTL of commit 7d23624 at the first marker
   * - P3
     - A module outside the mask detects a marker after the aligner has decided on it. The stale detect counts at the next marker, and the module joins from the wrong marker and reads unwritten beats.
     - serious
     - The aligner counts a detect for the next marker only within a span shorter than the buffer depth before its read. Built.
     - ``model_alignment_stale_detect``; ``mask`` and ``dead_lane`` with a module joining 129 cycles ahead of the reads
     - model case refused; both runs pass and fail on the RTL of commit 7d23624 with no realignment
   * - P4
     - One module lags by most of a marker period and another's marker is damaged. Markers of two periods fall in one window, and a merged row holds beats of two periods.
     - moderate
     - An alignment and a join accept only markers of one sequence number. Built with a new partition port, and with the fix of Q2.
     - ``model_alignment_no_sequence_check``, ``model_alignment_start_kept``; ``skew`` with one module a marker period less 100 cycles late
     - model cases refused; ``skew`` passes and fails on the RTL of commit 7d23624 with a payload that was never sent
   * - P5
     - The marker that puts a module back in is damaged on every module of the mask. The receiver keeps the old mask and merges a period of rows under it.
     - serious
     - A marker missed on every module of the receive mask realigns. Built.
     - ``model_alignment_all_missed_kept``; ``errors`` with a marker missed on every module of the mask
     - model case refused; ``errors`` passes and fails on the RTL of commit 7d23624 with rows merged under the old mask
   * - P6
     - An overrun is flagged with its write, so the aligner sees it only at the next read, and the row that it spoilt is delivered.
     - serious
     - The merge drops a row whose second beat meets an error report, and rows read after the aligner stops running. Built.
     - ``dead_lane`` and ``skew`` beyond the buffer, no row from an overrun; the model cases ``model_alignment_error_row_kept`` and ``model_alignment_no_overrun_check``
     - ``dead_lane`` and ``skew`` pass and fail on the RTL of commit 7d23624. The two model cases find no error, since no read passes the skew buffer under P3 and Q14, and are listed misses (Protocol model, Results)

Review of the rules
-------------------

The review of the changed specification and interface ran while the RTL of the six rules was being written, and it worked its cases against the documents. Q1, Q2 and Q4 were faults of the rules, and the RTL was changed for them in commit f4920de. The others are gaps or conflicts in the documents, which now state what the RTL does. Each row but Q12, a change of the documents alone, now has a bench run. The commits that added the phases each record two bench faults that failed the phase's checks when they were written (``tests/cases/bench_faults.txt``); those fault runs are not part of sign-off and were not repeated for the release run.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 26 17 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - Q1
     - A module outside the mask whose lane is 1,000 cycles late delivers the far end's marker from before a short far core reset after the first marker after it, and its bit 160 raises ready for about 440 flits that the unaligned far end drops without a count.
     - serious
     - The far receive state is taken only from checked beats 1 of modules in the receive mask, and it is clear while this receive path is not aligned (RTL changed). P2's guarantee is restated for the modules of the receive mask.
     - ``far_reset``, module 3 outside both masks and 3,075 cycles late while the far receiver is down for two of its markers; ready falls on the first and rises 5 cycles after the first far marker of the aligned far receiver
     - pass in the whole sign-off runs at commit 28b597d (Runs, Release run); the phase fails on the RTL of commit 61411ac with ready high in cycle 35453, where it must stay low from cycle 34429 to 37138
   * - Q2
     - A module outside the mask whose marker lands first, or whose beat 1 always fails, sets the alignment's mask and expected sequence number, so every alignment fails its checks and the receiver never aligns.
     - serious
     - An alignment opens only on the detect of a module that its own marker's mask includes, and that marker sets the window and the expected number (RTL changed).
     - ``five``, with module 3 outside the mask landing first and failing its beat 1 checks
     - pass; the run fails on the RTL of commit 61411ac, which let that module open the alignment
   * - Q3
     - A running module that misses the marker at which the reads pause for a late added module would restart from its previous marker, a row behind the others with good CRCs, if the pause waited only for the added modules.
     - serious
     - No RTL change. The pause waits for a counted detect from every module of the new mask, so it ends in a realignment at the cost of about a marker period, and no module restarts from the wrong marker. Interface, Markers while running states what a pause waits for and where each module restarts.
     - ``dead_lane``, module 3 marked in 25 cycles behind its last join with the adding marker missed on module 0; one realignment, every row in order, ``LOST_ROWS`` as computed (994 rows)
     - pass in the whole sign-off runs at commit 28b597d (Runs, Release run)
   * - Q4
     - A far core reset longer than a marker period sends no marker that clears the far receive state, so ready stays high and every flit sent in the reset is lost.
     - moderate
     - The far receive state is clear while this receive path is not aligned, and the missing far markers realign it (RTL changed, with Q1).
     - ``far_reset``, a far reset of a marker period and 700 cycles; ready low two cycles after the decision on the missing marker until the far marker after the next alignment
     - pass in the whole sign-off runs at commit 28b597d (Runs, Release run); the phase fails on the RTL of commit 61411ac with ready high past the decision
   * - Q5
     - After a core reset the mask and own-mask field of the markers before the first usable combined mask, the far own-mask register's reset value and the reload of the core's copy of ``TX_MASK`` after a core reset alone are not given.
     - moderate
     - Interface, Masks and Resets state them. Markers announce every module until a sample is used, the own-mask field is zero until the copy loads, the far register resets to zero, and the repeating handshake reloads the copy within 64 ``ring_clk`` cycles.
     - ``core_reset``, each die's core alone and both together; ``STATUS``, both markers' mask fields and the first rise of ready as stated
     - pass in the whole sign-off runs at commit 28b597d (Runs, Release run). The own-mask field of marker 0 was the loaded register in every reset, so its zero value is allowed but not seen
   * - Q6
     - Interface's Marker lets a marker with a failed beat 1 count for alignment, while its Sequence check does not, so ``STATUS``, ``LOST_ROWS`` and bit 160 after such a marker are unknown.
     - minor
     - Marker limits the rule to the mask in use and the marker's place on running modules and refers to the sequence check for alignments and added modules.
     - ``errors``, a marker missed on every module and then beat 1 failed on module 0 and on module 5; one realignment, no row before the third marker, the whole run of unaligned cycles counted
     - pass in the whole sign-off runs at commit 28b597d (Runs, Release run)
   * - Q7
     - The running modules' sequence numbers are never compared, so after a far core reset whose first marker lands where one is predicted, the expected number is stale and the next join fails its check and realigns.
     - minor
     - No RTL change, because it needs a far reset exactly in phase and costs one realignment, not data. Interface, Markers while running states the limitation and its cost of about a marker period.
     - ``far_reset``, a far reset whose first marker lands where one is predicted, adding module 3; one realignment and ``LOST_ROWS`` within the cycles from the join's decision to the next far marker
     - pass in the whole sign-off runs at commit 28b597d (Runs, Release run)
   * - Q8
     - The cycle of the slot-992 sample and the delays to it from a far beat 1 and from a ``TX_MASK`` load are not given, so whether ready first rises after marker 1 or marker 2 cannot be predicted.
     - minor
     - Interface, Masks gives the sample cycle and both delays, and Resets asks for a far beat 1 that passed its checks.
     - ``core_reset``, the first passing far beat 1 placed 4 and 3 cycles before the sample; marker 1 with the combined mask at 4, ready only after marker 2 at 3
     - pass in the whole sign-off runs at commit 28b597d (Runs, Release run)
   * - Q9
     - The outcome of a flit cut by the sender's core reset between its beats, valid 1 then 0 with beat 1 all zero, is not stated.
     - minor
     - Interface, Flit kinds takes the kind from beat 0, so the flit is delivered with ``fab_rx_error`` set and counted in ``CRC_ERRORS``.
     - ``far_reset``, a far row cut between its beats by the first far core reset; its flits come back with ``fab_rx_error`` and are counted in ``CRC_ERRORS``
     - pass in the whole sign-off runs at commit 28b597d (Runs, Release run)
   * - Q10
     - ``LOST_ROWS`` depends on an unstated cycle parity, and the register table leaves out the rows that errors drop.
     - minor
     - Interface, Dropped rows gives the count for each run of unaligned cycles, rounded down, and the rows dropped by errors, and the table line is corrected.
     - ``errors``, ``LOST_ROWS`` after each realignment equal to the count of Interface, Dropped rows (1,028, 1,027, 1,027 and 3,077 rows)
     - pass in the whole sign-off runs at commit 28b597d (Runs, Release run)
   * - Q11
     - The span, window and quiet-slot numbers stand in several places with different reference points and disagree by a cycle, and Interface, Resets argued from the 120-cycle window although joins admit 124 cycles of skew.
     - minor
     - The numbers stand once in Interface, in edges, and Specification refers to them. Resets argues from the skew bound of a receive mask, which a restart from a pause takes to 125 cycles.
     - ``dead_lane``, module 3 joining 128 edges ahead of the reads, in time with no realignment, beside the refused join at 129
     - pass in the whole sign-off runs at commit 28b597d (Runs, Release run)
   * - Q12
     - Specification's Open findings called the six rules unstated, unbuilt and open while each rule said that it was implemented, and Specification, Resets cited them as open.
     - minor
     - The section is now Protocol rules with a new introduction, and the ``REALIGNS`` and ``LOST_ROWS`` lines, the merge and the link format's beat 1 are corrected.
     - none, a change of the documents only
     - done
   * - Q13
     - A ring frame that arrives while the ring logic leaves reset has no stated outcome.
     - minor
     - Interface, Resets gives the edges at which frames are dropped or served and when ``ring_out_valid`` is low.
     - ``ring_reset``, a frame in every ring cycle from the reset's assertion to 6 cycles after the release, dropped and served as stated
     - pass in the whole sign-off runs at commit 28b597d (Runs, Release run)
   * - Q14
     - A running module's detect 128 edges before the read and an added module's detect 3 edges before it complete a pause in its first cycle, 125 cycles after the first detect. The restart leaves the running module 129 edges behind, so its later detects fall outside the span, and a marker missed on every other module of the mask neither realigns nor changes the mask. Found while the documents were brought up to date, by an aligner run of its own.
     - serious
     - The pause's count of cycles since the first running detect runs past the window, and a pause realigns once it passes 120 cycles, also in its first cycle.
     - ``model_alignment_pause_past_window``, the aligner run of its own, and ``dead_lane`` with module 5's detect 3 edges before the reads, 125 cycles after module 3's
     - model case refused; pass in the whole sign-off runs at commit 28b597d (Runs, Release run); the phase fails on the RTL of commit f4920de with 2 realignments where 3 are expected

Review of the refused-mask bits
-------------------------------

Release 1.1 adds ``STATUS`` bits 2 and 3 as a functional ECO (Specification, Functional ECO). The changed specification and interface went to a reviewer who had no part in the change, with the requirements, and the reviewer worked the bits through core and ring resets, mask changes near the sample, the far die's mask and the snapshot, and reported sixteen faults. Only the documents were changed for them, apart from M1, for which the RTL patch already reported from the far own-mask register. The bench phases of the bits run at the end of the ``ring_reset`` run (Runs, Bench of STATUS bits 2 and 3).

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 26 17 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - result
   * - M1
     - A first far beat 1 on the port in cycle 2,111 reaches the far own-mask register only in cycle 2,115, after the sample in 2,114. The text said a sample reports once a far beat 1 "has passed its checks", which reads as reporting a combined mask of no module, so bit 2 would show a far fault that is only pipeline latency.
     - serious
     - A sample reports when the far own-mask register has taken a far beat 1 since the core reset, counted from cycle ``f+4`` (Interface, Masks). The RTL reports from the same register, and ready's first condition is worded the same way.
     - ``ring_reset`` phase 3, the far beat 1 landing 4 and 3 cycles before the sample of period 0
     - pass on the patched RTL, fails on the 1.0 RTL (Runs, Bench of STATUS bits 2 and 3)
   * - M2
     - "Since then" could count the far beat 1 from the core reset or from the copy's load, which differ when a far beat passes before the load.
     - minor
     - Both conditions count from the last core reset, in either order.
     - none; the phases put every far beat after the load, so they do not tell the two readings apart
     - document change only; listed in the bench record's Not checked
   * - M3
     - Bit 2 was defined as the refusal of the last sampled mask, while samples that do not report leave it as it is, so a sample during a far core reset gave two answers.
     - minor
     - Bit 2 is defined on the last reporting sample only.
     - ``ring_reset`` phase 3
     - pass on the patched RTL
   * - M4
     - A module outside the receive mask that lags by 1,500 cycles delivers a far own-mask field from an older marker, so bit 2 need not follow the far die's present mask.
     - minor
     - The bits are stated against the far own-mask register at the sample, which can hold an older marker's field from such a module.
     - none; a document change
     - done
   * - M5
     - Cycle 2,115 holds for period 0 only.
     - minor
     - The cycle is given for period 0 and 2,050 cycles later in each later period.
     - ``ring_reset`` phase 1, reads in the sample's own cycle
     - pass on the patched RTL
   * - M6
     - A ring reset's mask change "takes effect at the next marker" and a late write "at the following marker" disagree with the sample rule of Masks for a load between the sample and the marker.
     - minor
     - Both sentences now refer to Masks, whose sample rule decides.
     - ``ring_reset`` phase 4
     - pass on the patched RTL
   * - M7
     - The 64 ``ring_clk`` cycles in which the core's copy takes every module after a ring reset had no starting point, so a long ring reset left bit 3 undecided.
     - minor
     - The copy keeps its value while the ring logic is in reset and takes every module within 64 cycles of the ring logic leaving reset.
     - ``ring_reset`` phase 4, a ring reset of 8 cycles with a short ``TX_MASK``
     - pass on the patched RTL
   * - M8
     - A ``TX_MASK`` write whose handshake is in flight when the ring logic enters reset had no stated outcome.
     - minor
     - The write reaches the copy before the reset value or not at all, and the copy takes no other value. A ring reset withdraws the request but keeps the data, and no new word is loaded for 2 ``ring_clk`` cycles after it, while the destination takes the data within four ``clk`` cycles of the request (3.8 ns).
     - none; not run
     - open: no bench phase puts a write in flight at a ring reset
   * - M9
     - What ``STATUS`` reads during a long core reset was not given.
     - minor
     - The snapshots are not refreshed while the core is in reset and keep their last values until at most 64 ``ring_clk`` cycles after it. A core reset withdraws the snapshot's request but keeps its data, so the ring side never takes a cleared word.
     - ``ring_reset`` phase 3, the read in the first ring cycle after the core reset, which returned the snapshot from before it, and ``ring``, with ``STATUS`` and a partition's ``MARKERS`` read in turn in every ring cycle across core resets of 2 to 7 edges at three phases of the ring clock
     - pass in bench (``ring_reset``, ``ring``)
   * - M10
     - At six modules the bits of ``TX_MASK`` above ``NUM_MODULES-1`` decide whether bit 3 is set.
     - minor
     - Those bits read zero and writes to them are ignored, and every count of a mask is taken over bits ``NUM_MODULES-1`` to 0, as the RTL holds them.
     - none; the bench runs at eight modules
     - document change only
   * - M11
     - Software had no bound on when a read shows its own write.
     - minor
     - A read served 520 ``ring_clk`` cycles after the write shows a reporting sample of it, when the conditions hold.
     - ``ring_reset`` phase 1, reads 64 ``ring_clk`` cycles after each sample
     - pass on the patched RTL
   * - M12
     - ``ID`` is the same in releases 1.0 and 1.1, so a driver can't tell whether the bits are reported.
     - minor
     - No change, because the release adds only the two bits asked for. The interface says so, and that bits 7 to 2 read zero in 1.0.
     - none
     - open, by choice
   * - M13
     - The new table was malformed reStructuredText, one column too narrow.
     - minor
     - The table is widened and the documents build without a warning.
     - docutils on both documents
     - done
   * - M14
     - The specification cited a section that did not exist.
     - minor
     - Specification, Functional ECO was added.
     - none; a document change
     - done
   * - M15
     - The reset column of ``STATUS`` read 0, while a core reset leaves every module in bits 15 to 8.
     - minor
     - The column points to the text.
     - none; a document change
     - done
   * - M16
     - Both bits clear mean either an accepted mask or no reporting sample yet, and bit 3 waits for the far die although it does not depend on it.
     - minor
     - The interface states the two meanings of both bits clear. Bit 3 stays tied to the reporting samples, so that both bits always come from the same sample.
     - ``ring_reset`` phase 3, bits 00 until the first reporting sample after a core reset
     - pass on the patched RTL
