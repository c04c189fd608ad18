Protocol model
==============

The ordering rules of the link are checked by two Murphi models before the RTL of the row scheduler and the aligner is written. The message model joins two dies through skewed lanes and checks rows, markers, masks, credits and core resets at the level of whole rows. The alignment model runs the receive side of one die cycle by cycle, with the detect, aligner, distribution and start registers, the skew-buffer reads and the merge. Both are written from Interface (Transmit, Receive and Resets). Where the specification left a choice open, or where the model found a case that the specification gets wrong, the rule that the models use is stated below, and each such rule has a case in ``tests/cases`` that removes it and must fail.

``make model`` runs every model and every case. It needs the ``rumur`` package, compiles each verifier with ``cc -O2 -mcx16`` into ``build/model_check``, runs it on two threads for at most five minutes, and fails on any error, unhit cover, missing verdict or time-out. It is not part of CI.

Message model
-------------

The model (``murphi/sru_messages.m``) holds dies A and B. Each die has a transmitter with its fabric and credit count, a receiver with its aligner, the ring's ``TX_MASK`` register, the core's copy of it and the far end's own mask as last received. Rows travel on one lane per module, in order on each lane and skewed between lanes. Software may change either register, and either core may be reset, at any point between two row slots.

===============================  ====================  ===============
item                             design                model
===============================  ====================  ===============
modules                          8                     3
positions in a row               ``min(A, 6)``         ``min(A, 2)``
fewest active modules            5                     2
rows in a marker period          1,024                 3
mask sample slot                 992                   1
credit pool                      27                    3
rows opened ahead of the link    set by the pool       up to 2
skew between modules             up to 120 cycles      0 or 1 row
alignment window                 120 cycles            1 row slot
quiet slots after a reset        64                    2
===============================  ====================  ===============

With two positions on three modules, rows rotate over the modules as they do at 7 and 8 modules in the design. The period must stay longer than twice the skew plus the window, as it is in the design. A shorter period lets a marker of one period land on a late module while the marker of the next lands on an early one, which the design cannot see.

The model checks the following.

=============================  ==================================================================
property                       how it is checked
=============================  ==================================================================
data and order                 Two flits chosen anywhere in the stream are tracked, the first
                               accepted before the second, among untracked ones. Delivering one
                               twice, the second before the first, or losing one is an error,
                               unless the loss is one that a core reset allows (below).
unexpected rows                A data flit on a module without a position in its row and markers
                               that disagree on the mask are errors. A marker out of place or
                               missing is an error unless the far die was reset since the
                               receiver aligned.
old-mask rows                  The transmitter asserts at each release that the row was striped
                               under the mask in use, which changes only at its own markers.
credits                        The credits held by the fabric plus the flits accepted and not
                               released never exceed the pool, and no credit is held while
                               ``fab_tx_ready`` is low.
deadlock                       After software writes the full mask into both registers, both
                               directions can always reach ready, aligned and the full mask again.
=============================  ==================================================================

A core reset may lose the flits that are in flight in either direction when it starts. It may also lose the flits that the other die's fabric presents after the reset starts and before that die has received the first marker from the reset die reporting its receiver unaligned, or the reset die's receiver has aligned again. Every other accepted flit must be delivered.

The liveness property is Rumur's, which requires that a state with the property can be reached from every reachable state. It rules out a dead end but not a cycle that a scheduler could repeat forever.

The model leaves out the following, to keep each run under five minutes.

* Both dies run on one slot clock. The phase between their marker periods is set by the slot in which each leaves reset, and it does not drift.
* The skew of each lane is fixed for a run. The data direction runs three skew patterns (module 2 late, module 2 early, module 1 late), and the other direction has module 2 one row late. Rows that reach the receiver in one slot are taken in module order, so a late module's row is taken last.
* Only die A's fabric sends flits. The model is symmetric in the dies, so this covers the other direction.
* The receiver keeps up with the link, the fabric's credits are refilled at each slot, and a row takes no more flits once its slot is next.
* A mask write reaches a loaded core copy at once, because the handshake delay only moves a write in time and a write may come at any time. After a core reset the copy is loaded at any later point.
* Each die may write only the full mask or one module out (module 2 on die A, module 0 on die B), and the runs are limited to a few resets and writes (below).
* Damaged markers, CRC errors and overruns are in the alignment model, and a ring reset acts as a write of the reset value.

Alignment model
---------------

The model (``murphi/sru_alignment.m``) is the receive side of one die with three modules, run one clock edge per step. A far transmitter sends rows and a marker in every period, and the marker of each period announces either every module or module 2 out. Each module sees the stream with its own fixed delay. Up to two markers may be damaged, so that their detect stays low.

=============================  ===================  ===========================
item                           design               model
=============================  ===================  ===========================
marker period                  2,050 beats          12 beats (5 rows and a marker)
skew buffer                    128 beats            8 beats
alignment window               120 cycles           5 cycles
skew between modules           up to 120 cycles     0 to 7 beats
=============================  ===================  ===========================

The pipeline is the specification's. A marker's beat 0 on the port in cycle 0 is detected at edge 1, reaches the aligner register at edge 2 and the distribution register at edge 3, and sets the start register at edge 4. The partition reads the marker's beat 0 in cycle 4, starting at the last marker that it detected. A beat is written into the skew buffer two cycles after its port cycle, and its address is written again 8 beats later. The buffer contents are not held in the model, because every beat is written. The beat that a read returns follows from the module's delay and the read's lag behind the port, and a read of a beat not yet written or already overwritten (including in the cycle of the overwrite) returns a wrong beat.

Skew up to 5 beats aligns. At 6 and 7 beats the last marker lands after the window, and at 7 beats the early modules' next marker falls within the window of the late module's marker. Seven is the smallest skew at which markers of two periods can be confused by their timing alone.

The model checks that every delivered row holds, on every module of the receive mask, valid beats of one transmit row, that it is merged under the mask that it was striped with, and that delivered rows follow each other without a gap or a repeat while the reads run, across a join. A realignment may drop rows. Its liveness property requires that reads can always resume when the skew is inside the window. Its covers require reads on every module and with module 2 out, a join in step, a pause for a late module, a tolerated missing marker, two missing markers and an overrun.

The model leaves out a reset or restart of the far transmitter (the message model has it), a lane whose skew changes while it runs, data CRC errors, the own-mask field of beat 1, and the counters.

Results
-------

The figures below come from one run of ``make model`` on this machine at two threads, which took 13 minutes and 45 seconds with the cases.

=====================  ===========================================  ===========  ==========  ======
run                    budgets                                      states       seconds     result
=====================  ===========================================  ===========  ==========  ======
``messages_resets``    2 core resets, no writes, 1 skew pattern     1,520,796    66          pass
``messages_masks``     no resets, 2 writes, 3 skew patterns         1,431,179    80          pass
``messages_mixed``     1 core reset, 1 write, 1 skew pattern        2,780,085    137         pass
``messages_liveness``  1 core reset, 2 writes, no flits, liveness   319,206      43          pass
``alignment``          skew 0 to 7 beats, 2 damaged markers         127,335      1           pass
=====================  ===========================================  ===========  ==========  ======

Every case in ``tests/cases`` was refused with its expected error in the same run.

Findings and rules
------------------

Each finding below was a counterexample of a model written to the specification as it stands, except where it is called a choice. The rules are those that the models now use. They are proposed for Interface, which does not state them yet.

**A core reset of one die loses the other die's traffic without notice.** In the trace, die B's core is reset while die A sends. B's first marker after the reset reaches A, A's fabric keeps its credits and presents a flit, A releases it, and B's receiver, which has not aligned again, drops it. Nothing tells A that B cannot receive, so up to a marker period of A's flits is lost. Rule: bit 160 of a marker is set while the sender's receive path is aligned. ``fab_tx_ready`` falls when a far marker arrives with bit 160 clear, and rises again when one arrives with it set, once the reset conditions are met. The flits that A accepted before it could know are still lost. Case ``model_messages_far_reset_loss``.

**A marker sent before a short core reset can land after the first one sent after it.** In the trace, die B is reset for less than the skew. Its first marker after the reset reaches die A on an early module while the last marker before the reset is still on the way to a late one, and that older marker, which reports B's receiver aligned, raises A's ready again before B has aligned. Rule: after a core reset the transmitter sends idle rows for 64 slots before its first marker. This replaces the fix of review finding R14, under which the first row after a reset was a marker. The 64 slots take 128 cycles, more than the alignment window of 120 cycles and so more than any skew that aligns, and every marker sent before the reset has then landed on every module before the first one sent after it lands on any. The cost is 128 cycles more before the far receiver can align after each reset. The model counts the quiet slots from the end of the reset, as the row scheduler does, and uses two, one more than its skew and its window. Case ``model_messages_short_reset`` sets them to none, which is the rule of R14, and loses an accepted flit. With a single quiet slot the model still passed a run with one core reset and no writes (258,046 states), so the margin above the skew is not what the model checks.

**A receiver leaving reset while a marker lands sees that marker on only some modules.** The first run of the message model waited forever for the markers that the other modules had dropped during the reset. The specification's restart after 120 cycles covers it, and the model keeps it.

**After a realignment the copies of the same marker still land on the later modules.** The specification starts again from the next marker. The later modules' copies of the marker that caused the realignment are then taken as the first marker, the wait times out, and alignment comes one period later than it could. This costs no flit, because a reset die raises ready only after its second marker. It is a choice to keep the rule as written.

**A module outside the mask reports a marker late.** In the trace, module 2 is outside the mask and 2 beats later than the others. Its detect of a marker comes after the aligner has decided on that marker, and it is still recorded when the next marker is decided, so module 2 joins in step at that marker, starts from its previous marker and reads beats not yet written. Rule: the aligner counts a module's detect for the next marker only if it comes less than 128 cycles (the buffer depth) before the reads reach that marker. Case ``model_alignment_stale_detect`` removes the rule, and its shortest trace is another form of the same fault: a marker is damaged on both modules of the mask, the detects of the period before stand in for it, and a period is merged under the old mask.

**Markers of two periods can be taken for one.** In the trace, module 2 is 7 beats later than modules 0 and 1, and module 0's marker is damaged. The first window times out, the next one opens on module 2's marker, and the next marker of modules 0 and 1 lands 5 cycles later, inside it. The aligner starts, and a merged row holds beats of two periods. In the design this needs about 1,930 cycles of skew, which a marked-out or faulty module can have. Rule: the aligner counts only markers that carry the sequence number of the first marker of the alignment, and a joining module's marker must carry the sequence number of the marker read by the others. Case ``model_alignment_no_sequence_check``.

**A mask change can be missed on every module.** In the trace, modules 0 and 1 are in the mask, and the marker that puts module 2 back in is damaged on both. The receiver keeps the old mask and merges a period of rows under it while the transmitter stripes them over three modules. Rule: a marker missed on every module of the receive mask realigns. Case ``model_alignment_all_missed_kept``.

**An overrun is reported after the read that it spoils.** A write that overruns unread data is flagged with that write, so the aligner sees it in the cycle of the next read. Rule: the merge drops a row whose second beat is read in a cycle in which a module of the mask reports an error, and rows read after the aligner leaves its running state are dropped as lost. Cases ``model_alignment_error_row_kept`` and ``model_alignment_no_overrun_check``.

**A late joining module needs a pause that is decided three cycles ahead.** The start pipeline is three registers long, so the aligner decides in the cycle in which the reads are three cycles before the marker's beat 0. A module added by that marker joins in step if its detect was seen by then, which is the margin of 4 edges that Interface (Alignment) states, and otherwise every read stops before the marker and starts again 3 cycles after the last detect. A module that leaves the mask stops reading at the marker row, which the merge does not deliver. Without the pause a late module's first beats are not yet written. Case ``model_alignment_no_pause``.

The following were choices, and the models use them.

* The first marker after a core reset announces every module. Its own-mask field is zero until the core's copy of ``TX_MASK`` is loaded, so that the far end's combined mask falls below the fewest active modules and its previous mask stays.
* The own-mask field and bit 160 are taken from a marker's beat 1 on any module when it is detected. The mask in use is the aligner's, from the detects of the modules in the mask, not from the marker read out of the skew buffer.
* The alignment window counts from the first detect, and the last marker may land in its 120th cycle.
* The row index counts idle rows, and the credit pool counts the flits accepted and not yet released. Cases ``model_messages_idle_rows_uncounted`` and ``model_messages_pool_without_unreleased`` remove these rules.
* The mask is sampled before any row of the next period is opened. Case ``model_messages_sample_after_open`` samples one slot later.
* The transmitter ANDs its register with the far end's own register, not with the far end's mask in use, so that a module marked out can be marked back in. Case ``model_messages_far_mask_in_use``.

Testbench runs
--------------

Each counterexample becomes a testbench run, named here by its test plusarg. The runs marked far end need a far end in the testbench that is reset apart from the design, because a PHY looped back on itself resets both ends together.

==========================================  ==========================================================================
counterexample                              testbench run
==========================================  ==========================================================================
``model_messages_far_reset_loss``           ``core_reset``, far end: far core reset alone in mid-traffic, every flit accepted after the far end's first marker arrives
``model_messages_short_reset``              ``core_reset``, far end: far core reset of 2 cycles with skew near 120 cycles, ready stays low until the far end has aligned
``model_messages_far_mask_in_use``          ``mask``: module marked out on one die and back in, both directions return to every module
``model_messages_idle_rows_uncounted``      ``workload`` at 8 modules with an empty row slot before a marker
``model_messages_pool_without_unreleased``  ``core_reset`` with flits in staging, credits never above the pool
``model_messages_sample_after_open``        ``mask`` change with rows queued across the marker, at full and at light load
``model_alignment_stale_detect``            ``mask`` back in with the added module 2 cycles later than the others
``model_alignment_no_sequence_check``       ``skew`` with one module delayed by the marker period less 100 cycles, no row from two periods
``model_alignment_all_missed_kept``         ``errors`` with the marker that marks a module back in damaged on every module of the mask
``model_alignment_error_row_kept``          ``dead_lane`` with the added module's skew beyond the buffer, no row from an overrun
``model_alignment_no_overrun_check``        ``skew`` beyond the buffer, overrun counted and no row delivered
``model_alignment_no_pause``                ``dead_lane`` with the added module's marker late, no row lost or repeated
==========================================  ==========================================================================
