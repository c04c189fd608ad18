Design review
=============

The SRU's design was reviewed before any design work, by reviewers who had no part in it and worked concrete cases through it step by step. Findings R1 to R15 come from that first review. The design was then changed, and the changes were reviewed in the same way, which gave cases S1 to S5. The protocol models later found six rules that the specification had left out, listed as P1 to P6. The specification carries every fix, and the six rules stand in Specification, Open findings. Each row names the testbench run, model or check that covers it and the result of that run. Testbench runs are named by their test plusarg, and the Murphi models by their runs in Protocol model, Results. A result is pending until its run has passed, and open where no fix is in the design.

Results
-------

The results in the tables come from the runs below.

================  ===================================================================  ==================================================================
run               what was run                                                         result
================  ===================================================================  ==================================================================
bench             ``signoff run signoff/sru_top.toml --only design,bench`` on the      15 of 15 items pass, all eleven testbench runs among them.
                  RTL of commit f2186c5 with ``NUM_MODULES`` = 8                       Throughput 767.25 bits per cycle out and back, transmit and
                                                                                       receive latency 8 cycles each
mutants           sign-off's mutant check at the partition and at the top              2 of 2 items pass at each level
models            ``make model`` (Protocol model, Results)                             all five model runs pass, with the rules of P1 to P6 in the models,
                                                                                       and every case is refused
reference model   ``python3 model/derive_sizes.py`` (Credit pool and staging)          full rate at five and six modules for reaction times up to
                                                                                       ``R_MAX``, ``C0`` = 27, ``STAGE_DEPTH`` = 4
partition         the partition's sign-off (Runs, Sign-off of the partition)           SIGNOFF PASS, setup +56.7 ps, hold +9.3 ps, IR drop 0.428% of 0.5%
                                                                                       (SRAM paths and power are estimates)
top floorplan     ``make sru_top-ir`` at six modules on the partition's own abstract   worst static IR drop 1.01% (VSS) against 2.0%, on a planning
                  (Runs, Floorplan, grid and IR drop of the top)                       power density
================  ===================================================================  ==================================================================

The partition's first sign-off run failed on three checks, an unread test input and the mutant and gate-level runs. Its second run, at commit 5795cba, passed every check (Runs, Sign-off of the partition). The bench and model results cover the RTL and the models as they are. They do not cover the rules of P1 to P6, which the RTL does not implement. No flat timing, top-level sign-off or gate-level run of the top has passed yet.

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
     - pass in bench (``mask``) and ``messages_masks``. P5 is open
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
     - pass in bench (``core_reset``). P1 is open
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
     - ``workload`` and ``five`` with flits to one module in consecutive cycles (valids 001 then 111, lone flits across slot edges), with an assertion on staging overflow.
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
     - pass in bench (``skew``). P6 is open
   * - R14
     - After a core reset the far descrambler stays out of step until the first marker, 1,024 rows later.
     - moderate
     - The transmitter's first row after a reset is a marker.
     - ``core_reset``, checking that the far receiver realigns within a few rows.
     - pass in bench (``core_reset``). It conflicts with P2, which is open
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
     - fixed in part. Markers on every module, receive writes kept, join in step or pause, pass in bench (``mask``, ``dead_lane``) and ``alignment``. P3 and P4 are open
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

The testbench runs named here are those that Protocol model, Testbench runs proposes. None exists yet, and the runs marked far end need a far end that is reset apart from the design.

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
     - Bit 160 of a marker carries the sender's receive alignment, and ``fab_tx_ready`` falls on a far marker with it clear. Not in this version, since it needs new partition ports and netlist.
     - ``model_messages_far_reset_loss``. ``core_reset``, far end.
     - open
   * - P2
     - The far die is reset for less than the skew. Its last marker before the reset lands on a late module after its first marker after the reset, and raises ready before the far end has aligned.
     - moderate
     - After a core reset 64 idle slots go out before the first marker. Not in this version. It matters once P1 is in, and it conflicts with the fix of R14.
     - ``model_messages_short_reset``. ``core_reset``, far end.
     - open
   * - P3
     - A module outside the mask detects a marker after the aligner has decided on it. The stale detect counts at the next marker, and the module joins from the wrong marker and reads unwritten beats.
     - serious
     - The aligner counts a detect for the next marker only within 128 cycles before its read. Not in this version.
     - ``model_alignment_stale_detect``. ``mask`` back in with the added module 2 cycles late.
     - open
   * - P4
     - One module lags by most of a marker period and another's marker is damaged. Markers of two periods fall in one window, and a merged row holds beats of two periods.
     - moderate
     - An alignment and a join accept only markers of one sequence number. Not in this version, since the number is in beat 1 and needs a new partition port and netlist.
     - ``model_alignment_no_sequence_check``. ``skew`` with one module a period less 100 cycles late.
     - open
   * - P5
     - The marker that puts a module back in is damaged on every module of the mask. The receiver keeps the old mask and merges a period of rows under it.
     - serious
     - A marker missed on every module of the receive mask realigns. Not in this version.
     - ``model_alignment_all_missed_kept``. ``errors`` with that marker damaged on every module.
     - open
   * - P6
     - An overrun is flagged with its write, so the aligner sees it only at the next read, and the row that it spoilt is delivered.
     - serious
     - The merge drops a row whose second beat meets an error report, and rows read after the aligner stops running. Not in this version.
     - ``model_alignment_error_row_kept``, ``model_alignment_no_overrun_check``. ``dead_lane`` and ``skew`` beyond the buffer.
     - open
