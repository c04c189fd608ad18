Design review
=============

The SRU's design was reviewed before any design work, by reviewers who had no part in it and worked concrete cases through it step by step. Findings R1 to R15 come from that first review. The design was then changed, and the changes were reviewed in the same way, which gave cases S1 to S5. The specification carries every fix. Each row names the testbench run, model or check that must cover it. Testbench runs are named by their test plusarg, and the two Murphi models are named ``messages`` and ``alignment`` (Protocol models). A result stays pending until its run has passed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 19 5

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
     - pending
   * - R2
     - Light load with nearly all credits at the fabric and a mask change pending. A credit stop withholds nothing, and flits striped under the old mask leave after the marker that announced the new one.
     - serious
     - A row's slot, index and mask are fixed when it is opened, so old-mask rows leave before the marker. The credit stop is dropped.
     - ``mask`` out and back in at full and at light load with queued rows. ``messages``.
     - pending
   * - R3
     - ``rst_n`` alone for 20 cycles in full traffic. The flits are dropped and no credits return, the fabric keeps its count, and after the reset nobody holds a credit.
     - serious
     - ``fab_tx_ready`` is low in reset and until the pool is issued again. The fabric clears its count while ready is low.
     - ``core_reset`` in mid-traffic with a transfer in the first cycle after it, checking that traffic resumes at full rate.
     - pending
   * - R4
     - One flipped bit in a marker on module 2. The aligner waits a whole marker period while the skew buffers wrap, and about 6,000 flits are lost without a flag.
     - serious
     - Markers are predicted and the descrambler restarts at the predicted row. One bad marker is counted and the reads go on. Two in a row or a misplaced marker realign, and the lost rows are counted.
     - ``errors`` with one damaged marker (no flit lost, counter moves) and with two in a row (realignment, loss counted).
     - pending
   * - R5
     - Five modules at full burst close rows at window ends into rows of five and one flit, giving 384 bits per cycle against 640. Six modules with a marker and an odd credit loop lock near 614.
     - serious
     - A row stays open while a later flit can still make its slot, and flits fill the oldest open row.
     - ``workload`` at six modules with odd and even fabric reaction times, ``five`` at five modules. The reference model.
     - pending
   * - R6
     - A lone flit in the second cycle of one window and another in the first cycle of the next both go to module 0, and the second overwrites the first in a one-flit staging register.
     - serious
     - Staging is deeper than one flit at every count and sized for the five-module burst. The dispatch record holds the waits.
     - ``workload`` and ``five`` with flits to one module in consecutive cycles (valids 001 then 111, lone flits across slot edges), with an assertion on staging overflow.
     - pending
   * - R7
     - Seven modules with an empty window between two rows. The transmitter counts only data rows and the receiver counts the idle row too, so they map the second row onto different modules and a flit is lost.
     - serious
     - The row index is the slot count since the last marker, idle and marker rows included, fixed when the row is opened.
     - ``messages`` at seven and eight modules with an empty window and a marker. A testbench build at the chosen count if ``NUM_MODULES`` moves from 6.
     - pending
   * - R8
     - Positions 3 to 5 leave the merge a cycle after positions 0 to 2, so the last module's flit in position 5 reaches the receive limit.
     - serious
     - The marker detect compares the PHY port bits and is registered with the beat, which brings the reads a cycle earlier. Latency counts from the last module's second beat.
     - ``latency``, measuring every position.
     - pending
   * - R9
     - A lone flit whose slot is taken by the marker leaves two cycles later and exceeds the transmit limit.
     - serious
     - Flits that find their FIFO empty bypass it. S4 moves the bypass one edge earlier.
     - ``latency`` with lone flits that meet the marker slot.
     - pending
   * - R10
     - A 40 um bump checkerboard gives one bump per 3,200 um2 a rail. Scaled from an ASAP7 case at about 1.8 W/mm2, the top's drop is about 1.9% against a share of 1.5%, and a block's about 0.2% against 1.0%.
     - serious
     - The limit is split as 2.0% top and 0.5% partition, and the top's drop is checked with the real bumps before placement.
     - IR check at the top's floorplan stage. Sign-off IR check at both levels.
     - pending
   * - R11
     - Hold inside a block reads 4 to 6 ps worse in flat timing, so a partition path repaired to 3 ps fails flat and only a new partition netlist mends it.
     - moderate
     - The partition repairs hold to 6 ps beyond the hold uncertainty.
     - Flat timing at the fast corner with the partition in every position.
     - pending
   * - R12
     - The locked cell ceilings are twice the estimates, so a design 1.5 times the estimate passes the size check. The throughput goal lay below the data rate.
     - moderate
     - No change to the ceilings, which allow for synthesis settings that move the count by half. Cell counts are reported against the estimates. The throughput goal is raised to the data rate.
     - Cell counts in the run table at each synthesis. ``workload`` throughput figures.
     - pending
   * - R13
     - Skew above about 124 cycles overruns the earliest module's skew buffer, which delivers its flits 64 rows late with good CRCs.
     - moderate
     - A write that would overrun unread data stops the reads, realigns and is counted.
     - ``skew`` beyond the buffer.
     - pending
   * - R14
     - After a core reset the far descrambler stays out of step until the first marker, 1,024 rows later.
     - moderate
     - The transmitter's first row after a reset is a marker.
     - ``core_reset``, checking that the far receiver realigns within a few rows.
     - pending
   * - R15
     - The latency figures could be read from the loaded workload run, so a loaded latency would be judged against the limit.
     - moderate
     - Only the uncontended ``latency`` run reports the latency figures.
     - The testbench's run list.
     - pending

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 19 5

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
     - pending
   * - S2
     - After a core reset the first marker goes out before the core's copy of ``TX_MASK`` has loaded and before a far marker has arrived. It announces a mask that includes a module marked out, and data rows follow under it.
     - serious
     - After a core reset only markers and idle rows go out. ``fab_tx_ready`` stays low until ``TX_MASK`` has loaded, a far marker has arrived and a marker with the combined mask has gone out.
     - ``core_reset`` with a module marked out before the reset. ``messages``.
     - pending
   * - S3
     - A module marked back in is joined by a full realignment, because its receive side stopped while it was out. About 1,024 rows are lost each time.
     - serious
     - Markers go out on every module, and marker detection and skew-buffer writes stay clocked on a module that is out. An added module joins in step at its marker if that marker landed in time. Otherwise all reads pause at that marker and restart 3 cycles after its last detect.
     - ``mask`` back in with no row lost. ``dead_lane`` with the added module's marker late or missing. ``alignment``.
     - pending
   * - S4
     - With the row command at edge 4 and beat 0 at edge 5, a lone flit in the other slot phase waits one cycle more, and behind a marker its transmit latency is 9.
     - serious
     - The bypass moves one edge earlier, with the row command at edge 3 and beat 0 at edge 4, so that both slot phases stay within the limit.
     - ``latency`` with lone flits in both slot phases and at the marker slot.
     - pending
   * - S5
     - The credit loop grows with the fabric's reaction time, so a fixed pool cannot sustain full rate for every reaction time, as the first version claimed.
     - serious
     - The fabric's reaction time is bounded by ``R_MAX``, which is part of the interface. The pool and staging are derived for it in Credit pool and staging. A slower fabric loses throughput, never data.
     - ``workload`` at reaction times up to ``R_MAX``, odd and even, and beyond it with no flit lost. The reference model.
     - pending
