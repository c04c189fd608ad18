Protocol model
==============

The ordering rules of the link are checked by two Murphi models before the RTL of the row scheduler and the aligner is written. The message model joins two dies through skewed lanes and checks rows, markers, masks, credits and core resets at the level of whole rows. The alignment model runs the receive side of one die cycle by cycle, with the detect, aligner, distribution and start registers, the skew-buffer reads and the merge. Both are written from Interface (Transmit, Receive and Resets), with the rules P1 to P6 as Interface gives them. Where the specification left a choice open, or where a model found a case that the specification got wrong, the rule that the models use is stated below, and each such rule has a case in ``tests/cases`` that removes it and must fail.

``make model`` runs every model and every case. It needs the ``rumur`` package, compiles each verifier with ``cc -O2 -mcx16`` into ``build/model_check``, runs it on two threads for at most five minutes, and fails on any error, unhit cover, missing verdict or time-out. It runs every model and case before it fails, and names each one that failed. It is not part of CI.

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
quiet slots after a reset        64                    1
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

The far end's receive state follows Interface, Resets. A far marker's bit 160 counts only when it lands on a module of the receive mask while the receive path is aligned, the state is clear while the receive path is not aligned, and ``fab_tx_ready`` needs the state set.

A core reset may lose the flits that are in flight in either direction when it starts. It may also lose the flits that the other die's fabric presents after the reset starts and before that die has received the first marker from the reset die reporting its receiver unaligned, or the reset die's receiver has aligned again. Every other accepted flit must be delivered.

The liveness property is Rumur's, which requires that a state with the property can be reached from every reachable state. It rules out a dead end but not a cycle that a scheduler could repeat forever.

The model leaves out the following, to keep each run under five minutes.

* Both dies run on one slot clock. The phase between their marker periods is set by the slot in which each leaves reset, and it does not drift.
* The skew of each lane is fixed for a run. The data direction runs three skew patterns (module 2 late, module 2 early, module 1 late), and the other direction has module 2 one row late. Rows that reach the receiver in one slot are taken in module order, so a late module's row is taken last.
* Only die A's fabric sends flits. The model is symmetric in the dies, so this covers the other direction.
* The receiver keeps up with the link, the fabric's credits are refilled at each slot, and a row takes no more flits once its slot is next.
* A mask write reaches a loaded core copy at once, because the handshake delay only moves a write in time and a write may come at any time. After a core reset the copy is loaded at any later point.
* Each die may write only the full mask or one module out (module 2 on die A, module 0 on die B), and the runs are limited to a few resets and writes (below).
* Bit 160 is taken in the slot in which its marker goes out, and a far marker's bit acts when the marker lands. Interface takes the bit 3 cycles before the marker's beat 0 and lets it act 5 cycles after beat 1, so the RTL also loses the flits presented in the 5 cycles after beat 1 of a reset die's first marker.
* Markers that land in one slot are taken in module order, the late module last, which stands for their order within the slot. Interface lets a clear bit 160 win over a set one that lands in the same cycle. Only copies of one marker land together in the model, on modules of equal delay, and they carry the same bit.
* No lane is more than one slot late, so a module outside the mask that is late by most of a period, against which bit 160 is taken only from the receive mask, is left out.
* A marker out of place stops the receive path when the reads reach it, where the aligner stops it 3 cycles after the marker is on the port. That is why the model still needs the quiet slots for a short far reset (Findings and rules).
* Damaged markers, CRC errors and overruns are in the alignment model, and a ring reset acts as a write of the reset value.

Alignment model
---------------

The model (``murphi/sru_alignment.m``) is the receive side of one die with three modules, run one clock edge per step. A far transmitter sends rows and a marker in every period, and the marker of each period announces either every module or module 2 out. Each module sees the stream with its own fixed delay. Up to two markers may be damaged, in beat 0 so that the detect stays low, or in beat 1 so that its checks fail. Sequence numbers are kept modulo 2, which tells a marker from those of the periods on either side.

=====================================  =========================  ==============================
item                                   design                     model
=====================================  =========================  ==============================
marker period                          2,050 beats                12 beats (5 rows and a marker)
skew buffer                            128 beats                  9 beats
alignment window                       120 cycles                 5 cycles
oldest detect that counts, before the  127 cycles                 8 cycles, 9 on a running module
read of its marker
beat 1 check known after the detect    4 cycles                   4 cycles
skew between modules                   up to 120 cycles           0 to 7 beats
=====================================  =========================  ==============================

The pipeline is that of Interface, Alignment. Only the detect of a module that its own marker announces opens an alignment, and its beat 1 gives the alignment's sequence number. A marker's beat 0 on the port in cycle 0 is detected at edge 1, reaches the aligner register at edge 2 and the distribution register at edge 3, and sets the start register at edge 4. The partition reads the marker's beat 0 in cycle 4, starting at the last marker that it detected. Beat 1's checks and sequence number of a detect in cycle 1 are known to the aligner in cycle 5. A failed check abandons a collection or a pause. Once a start or a join has been decided on that detect, the failed check clears the aligner and distribution registers at the next edge and so withdraws it. A beat is written into the skew buffer two cycles after its port cycle, and its address is written again 9 beats later. The buffer contents are not held in the model, because every beat is written. The beat that a read returns follows from the module's delay and the read's lag behind the port, and a read of a beat not yet written or already overwritten (including in the cycle of the overwrite) returns a wrong beat.

While the reads run, the aligner decides on each marker 3 cycles before the reads reach its beat 0. A detect of an added module counts for that marker only when it comes fewer cycles before that read than the buffer holds beats, which is the span of 125 cycles that Interface gives. A detect of a running module counts one cycle older too, because a restart can leave a running module that far behind (Findings and rules). The buffer of the model is one beat deeper than its window and start lead need (5 + 3 cycles), as the design's 128 beats exceed its 123, so that the span is the design's rule and not a tighter one. The mask comes from the first detect of a running module, and when every running module has reported the marker missed, the aligner realigns. An added module joins in step when its detect counts and its check has not failed by the decision. Otherwise every read pauses. The window counts from the first detect of a running module and stops at its end while the reads run, so the pause completes if its markers are in by the later of its first cycle and the end of the window, and otherwise ends in a realignment.

Skew up to 5 beats aligns. At 6 and 7 beats the last marker lands after the window, and at 7 beats the early modules' next marker falls within the window of the late module's marker. Seven is the smallest skew at which markers of two periods can be confused by their timing alone.

The model checks that every delivered row holds, on every module of the receive mask, valid beats of one transmit row, that it is merged under the mask that it was striped with, that no data row is merged while the checks of the start or join before it are due, that no module reads past its skew buffer, and that delivered rows follow each other without a gap or a repeat while the reads run, across a join. A realignment may drop rows. The marker row of a start whose checks are due is not checked, because each partition reads it from its own last marker and it is never delivered. Its liveness property requires that reads can always resume when the skew is inside the window. Its covers require reads on every module and with module 2 out, a join in step, a pause for a late module, a tolerated missing marker, two missing markers, a marker missed on every module of the mask, and a start and a join withdrawn on a failed check.

The model leaves out a reset or restart of the far transmitter (the message model has it), a lane whose skew changes while it runs, data CRC errors, the own-mask field and bit 160 of beat 1, sequence numbers that wrap, and the counters. Its overrun is a read that lags its module's port by more than the buffer, where the skew buffer reports a marker that has grown 128 beats old before its reads start. Neither happens to a module of the receive mask under the rules above (Findings and rules).

Results
-------

The figures below come from one run of ``make model`` on this machine at two threads, which took 11 minutes and 56 seconds with the cases, except the alignment model's, which come from a run of that model and its cases alone after its pause rule was changed for Design review, Q14.

=====================  ===========================================  ===========  ==========  ======
run                    budgets                                      states       seconds     result
=====================  ===========================================  ===========  ==========  ======
``messages_resets``    2 core resets, no writes, 1 skew pattern     973,060      39          pass
``messages_masks``     no resets, 2 writes, 3 skew patterns         1,242,899    64          pass
``messages_mixed``     1 core reset, 1 write, 1 skew pattern        2,010,186    91          pass
``messages_liveness``  1 core reset, 2 writes, no flits, liveness   239,790      32          pass
``alignment``          skew 0 to 7 beats, 2 damaged markers         213,746      3           pass
=====================  ===========================================  ===========  ==========  ======

Every case in ``tests/cases`` was refused with its expected error in the same run except two, which are misses. The alignment cases were run again with the changed pause rule, with the same result, and the new case ``model_alignment_pause_past_window`` was refused. ``model_alignment_no_overrun_check`` and ``model_alignment_error_row_kept`` found no error, because no read passes the skew buffer under the rules above (Findings and rules), and ``make model`` fails on them.

The following variants of the alignment model were run by hand with the same verifier settings, to weigh choices named in Findings and rules.

===================================================  ===========  ==========  ======
variant                                              states       seconds     result
===================================================  ===========  ==========  ======
any module opens an alignment with its own number    215,064      2           pass
beat 1 check known 5 cycles after the detect         223,206      3           pass
===================================================  ===========  ==========  ======

Findings and rules
------------------

Each finding below was a counterexample of a model written to the specification as it stood, except where it is called a choice. The rules are those that the models now use, and Interface states them with their cycles (Rows and slots, Resets, Alignment).

**A core reset of one die loses the other die's traffic without notice.** In the trace, die B's core is reset while die A sends. B's first marker after the reset reaches A, A's fabric keeps its credits and presents a flit, A releases it, and B's receiver, which has not aligned again, drops it. Nothing tells A that B cannot receive, so up to a marker period of A's flits is lost. Rule: bit 160 of a marker is set while the sender's receive path is aligned, its reads running or paused. ``fab_tx_ready`` falls when a far marker's beat 1 passes its checks with bit 160 clear, and rises again when one passes with it set, once the reset conditions are met. The flits that A accepted before it could know are still lost. Case ``model_messages_far_reset_loss``.

Bit 160 counts only from a module of the receive mask while the receive path is aligned, and the far state is clear while it is not. A module outside the mask, late by most of a period, then cannot bring a report from before a far reset, and a far reset longer than a period, in which no marker comes, takes ready low as well. The message model cannot show either, because its lanes are at most a slot late and the losses of a long reset are allowed. The rule has a cost that the reference model shows: a far marker's bit is taken 2 cycles before an alignment on that marker is confirmed, so after a realignment ready comes back only with the next far marker, about a period later (Reference model).

**A marker sent before a short core reset can land after the first one sent after it.** In the trace, die B is reset for less than the skew. Its first marker after the reset reaches die A on an early module while the last marker before the reset is still on the way to a late one, and that older marker, which reports B's receiver aligned, raises A's ready again before B has aligned. Rule: after a core reset the transmitter sends idle rows for 64 slots before its first marker. This replaces the fix of review finding R14, under which the first row after a reset was a marker. The 64 slots take 128 cycles, more than the alignment window of 120 cycles and so more than any skew that aligns, and every marker sent before the reset has then landed on every module before the first one sent after it lands on any. The cost is 128 cycles more before the far receiver can align after each reset. The model counts the quiet slots from the end of the reset, as the row scheduler does, and uses one, its skew. The marker slot after it then lands the first new marker a slot after the last old one, as the design's 128 cycles exceed its 120 of skew. Case ``model_messages_short_reset`` sets them to none, which is the rule of R14, and loses an accepted flit. Two quiet slots would be half of the model's marker period, where the design's 64 are a sixteenth of its period, and would let the far receiver align before it sends its first marker. Case ``model_messages_far_reset_loss`` is then no longer refused, so two slots hide the loss that P1 removes.

The model finds the first new marker out of place only when the reads reach it, which on the early module comes after the old marker has landed on the late one. The aligner finds it 3 cycles after it is on the port, and the far state is clear while the receive path is not aligned. In the reference model a far reset of 4 cycles without quiet slots then lost no flit after ready fell, because the out-of-place marker had stopped the receive path before the old marker's report came. The quiet slots stay as the rule, and the model depends on them.

**A receiver leaving reset while a marker lands sees that marker on only some modules.** The first run of the message model waited forever for the markers that the other modules had dropped during the reset. The specification's restart after 120 cycles covers it, and the model keeps it.

**After a realignment the copies of the same marker still land on the later modules.** The specification starts again from the next marker. The later modules' copies of the marker that caused the realignment are then taken as the first marker, the wait times out, and alignment comes one period later than it could. This costs no flit, because a reset die raises ready only after its second marker. It is a choice to keep the rule as written.

**A module outside the mask reports a marker late.** In the trace, module 2 is outside the mask and 2 beats later than the others. Its detect of a marker comes after the aligner has decided on that marker, and it is still recorded when the next marker is decided, so module 2 joins in step at that marker, starts from its previous marker and reads beats not yet written. Rule: the aligner counts a module's detect for the next marker only if it comes less than 128 cycles (the buffer depth) before the reads reach that marker. Case ``model_alignment_stale_detect`` removes the rule, and its shortest trace is another form of the same fault: a marker is damaged on both modules of the mask, the detects of the period before stand in for it, and a period is merged under the old mask.

**Markers of two periods can be taken for one.** In the trace, module 2 is 7 beats later than modules 0 and 1, and module 0's marker is damaged. The first window times out, the next one opens on module 2's marker, and the next marker of modules 0 and 1 lands 5 cycles later, inside it. The aligner starts, and a merged row holds beats of two periods. In the design this needs about 1,930 cycles of skew, which a marked-out or faulty module can have. Rule: the aligner counts only markers whose beat 1 passes its checks and carries the sequence number of the first marker of the alignment, and a joining module's marker must carry the sequence number of the marker read by the others. Case ``model_alignment_no_sequence_check``.

The number arrives with beat 1 after the detect, and the start must still reach the partitions 3 cycles after the last detect, so the aligner decides the start on that detect and withdraws it when the check fails, 4 cycles after the detect. The partitions have then read the marker row and at most the first beat of row 0, and no data row is merged. Case ``model_alignment_start_kept`` keeps such a start and merges rows of two periods. The model passes with the check known up to 5 cycles after the detect, and case ``model_alignment_late_sequence`` shows a data row merged before its check at 6 cycles. Only a module that its own marker announces opens an alignment, and the alignment's number is that marker's. Case ``model_alignment_first_outside_mask`` lets a module outside its marker's mask open one, takes the number from the modules of the mask, zero when none of them has detected, and merges a period under another mask than it was striped with. With 16-bit numbers that needs a zero number, which the first marker after every core reset carries, and every 65,536th marker after it. Opening on any module with that module's own number also passed (Results), but a module outside the mask whose beat 1 always fails would then hold off every alignment, which two damaged markers do not show.

**A mask change can be missed on every module.** In the trace, modules 0 and 1 are in the mask, and the marker that puts module 2 back in is damaged on both. The receiver keeps the old mask and merges a period of rows under it while the transmitter stripes them over three modules. Rule: a marker missed on every module of the receive mask realigns. Each partition reports a predicted marker that it did not detect, in the cycle in which its detect would have come, and the aligner realigns at its decision on that marker when every running module has reported it within the span. Case ``model_alignment_all_missed_kept``.

**An overrun is reported after the read that it spoils.** A write that overruns unread data is flagged with that write, so the aligner sees it in the cycle of the next read. Rule: the merge drops a row whose second beat is read in a cycle in which a module of the mask reports an error, and rows read after the aligner leaves its running state are dropped as lost. Cases ``model_alignment_error_row_kept`` and ``model_alignment_no_overrun_check`` remove the two parts.

With the window of a pause counted from the first detect of a running module, as Interface has it, no module of the receive mask can lag its port by more than its buffer, and the model's invariant holds. The overrun check and the drop of a row read with an error then never act in the model, and the two cases are no longer refused. They stay in as misses (Results), and the rule stays in the design against what the model leaves out, such as a lane whose skew changes. The model used to count the window of a pause from the pause, which lets a late module stretch the skew beyond the buffer. Case ``model_alignment_pause_window_from_pause`` does so and reads past the buffer.

**A restart in the first cycle of a pause can leave a running module outside the span.** In the trace, modules 0 and 1 run with module 1 five beats later, and module 2, six beats later than module 0, is added. The pause's first cycle comes after the window of module 0's detect has run out, and it completes the restart on module 2's detect, which leaves module 0 a cycle older than the span before the reads (129 edges in the design). Its detects no longer count. The next marker, which changes the mask, is damaged on modules 1 and 2, so neither a mask nor a marker missed on every module is seen, and a period is merged under the old mask. Rule: the window counts from the first detect of a running module also while the reads run, and a pause whose window has passed realigns, also in its first cycle (Design review, Q14). Every module's detects then count over the same span of 125 edges. Case ``model_alignment_pause_past_window`` lets the pause complete after its window and fails.

**A late joining module needs a pause that is decided three cycles ahead.** The start pipeline is three registers long, so the aligner decides in the cycle in which the reads are three cycles before the marker's beat 0. A module added by that marker joins in step if its detect was seen by then, which is the margin of 4 edges that Interface (Alignment) states, and otherwise every read stops before the marker and starts again 3 cycles after the last detect. A module that leaves the mask stops reading at the marker row, which the merge does not deliver. Without the pause a late module's first beats are not yet written. Case ``model_alignment_no_pause``.

The following were choices, and the models use them.

* The first marker after a core reset announces every module. Its own-mask field is zero until the core's copy of ``TX_MASK`` is loaded, so that the far end's combined mask falls below the fewest active modules and its previous mask stays.
* The own-mask field is taken from a marker's beat 1 on any module, and bit 160 on a module of the receive mask, when it is detected. The mask in use is the aligner's, from the detects of the modules in the mask, not from the marker read out of the skew buffer.
* The alignment window counts from the first detect, and the last marker may land in its 120th cycle.
* The row index counts idle rows, and the credit pool counts the flits accepted and not yet released. Cases ``model_messages_idle_rows_uncounted`` and ``model_messages_pool_without_unreleased`` remove these rules.
* The mask is sampled before any row of the next period is opened. Case ``model_messages_sample_after_open`` samples one slot later.
* The transmitter ANDs its register with the far end's own register, not with the far end's mask in use, so that a module marked out can be marked back in. Case ``model_messages_far_mask_in_use``.

Reference model
---------------

The reference model (``model/sru_model.py``) follows the same rules flit by flit, with the cycles of Interface, and its unit tests check each rule. Where a test turns a rule off, the model must go wrong.

===========================  =======================================================================  ============================
rule                         reference model                                                          tests
===========================  =======================================================================  ============================
bit 160 (P1)                 bit 160 is the receive state 3 cycles before the marker's beat 0         ``MarkerBits``
quiet slots (P2)             64 idle slots after a core reset, keyed as after a marker                ``QuietSlots``, ``FarReset``
ready (P1)                   the handshake and a far state register, fed 3 cycles after a checked     ``ReadyRule``, ``FarReset``
                             beat 1 on a module of the receive mask and clear while the receive
                             path is not aligned; at each rise the pool less the unreleased flits
sequence check (P4)          an alignment or a join counts a marker only with a checked beat 1 and    ``AlignmentRules``
                             the expected number, and a failed check abandons or withdraws it
missed on every module (P5)  a realignment at the decision on a marker that every running module      ``AlignmentRules``
                             missed
dropped rows (P6)            no row whose second beat is read from an error's cycle on;               ``AlignmentRules``
                             ``LOST_ROWS`` counts unaligned row slots and rows dropped while aligned
===========================  =======================================================================  ============================

The receive paths' states and masks, which bit 160 and the far state need while the link runs, do not depend on the traffic, so a link pair takes them from a rehearsal of the same link without it. A module's prediction starts again at a marker out of place, as the partition's does. The model leaves out the overrun check and the pause's window.

In the far reset tests, a far core reset of 4 cycles with 64 quiet slots took ready low 5 cycles after the first new marker was on the port, and no flit accepted after that was lost. Ready came back with the far marker after the receive path had aligned again, a period after the realignment. The same reset without quiet slots lost flits when the far state took reports from every module at any time, and lost none with the rule of Interface.

Testbench runs
--------------

Each counterexample is a testbench run, named here by its test plusarg. The runs marked far end use the testbench's model of a second die (Specification, Verification), which is reset apart from the design. The others loop the design's PHY back on itself. A run is expected to fail on the RTL without its rule, which is that of commit 7d23624 for P1 to P6, and to pass on the RTL with it (commit 6339a05). The cases that remove a choice name runs that both versions of the RTL pass, apart from the checks of P1 and P2 that every run makes. The failing lines and the runs' other figures are in Runs, Far end in the testbench.

==============================================  ======================================================  ==========================  =======
counterexample                                  testbench run                                           RTL without the rule        with
==============================================  ======================================================  ==========================  =======
``model_messages_far_reset_loss``               ``far_reset``, far end: a far core reset of 20 cycles   flits lost after that       pass
                                                in traffic both ways. No flit may be lost that was      marker
                                                accepted after a far marker reporting the far receiver
                                                unaligned reached the design, and ready must not rise
                                                again before the far receiver has aligned.
``model_messages_short_reset``                  ``core_reset``, far end: a core reset of 2 cycles, 30   first marker in cycle 0,    pass
                                                cycles after a marker, with one module of the far       no quiet slots
                                                end's inputs 118 cycles late. The far end must not
                                                raise its ready on a marker sent before the reset.
                                                ``far_reset`` makes the same short reset on the far
                                                end.
``model_messages_far_mask_in_use``              ``mask``, far end: module 3 out in either die's         pass                        pass
                                                register alone and back in, and out in both and back
                                                in from one.
``model_messages_idle_rows_uncounted``          ``workload`` at 8 modules with an empty row slot        pass                        pass
                                                between full rows in front of a marker.
``model_messages_pool_without_unreleased``      ``core_reset``, far end, with the pool queued in        pass                        pass
                                                staging at the reset, and every fall of ready without
                                                a reset in ``far_reset`` and the realigning runs.
``model_messages_sample_after_open``            ``mask`` at full and at light load, with rows queued    pass                        pass
                                                across the marker.
``model_alignment_stale_detect``                ``mask``: module 3 back in two cycles behind the        the join 129 cycles ahead   pass
                                                reads, and then with its detect 129 cycles ahead of     is taken
                                                them. ``dead_lane`` joins it 126 and 129 cycles ahead.
``model_alignment_no_sequence_check``           ``skew``: module 1 a marker period less 100 cycles      rows from two periods       pass
                                                late and module 4's marker damaged, no row delivered.
``model_alignment_start_kept``                  ``skew``, as above: the start on the last detect must   rows from two periods       pass
                                                be withdrawn before a data row is read.
``model_alignment_late_sequence``               ``skew``, as above.                                     rows from two periods       pass
``model_alignment_first_outside_mask``          ``five``: module 3, outside the mask, lands 2 cycles    pass; the RTL of commit     pass
                                                ahead of the mask's modules with its beat 1 failing at  61411ac never aligns again
                                                every marker, and the path must align again after
                                                module 1 loses two markers.
``model_alignment_all_missed_kept``             ``errors``: a marker missed on every module, and the    no realignment, rows        pass
                                                marker that adds module 3 missed on every module of     merged under the old mask
                                                the mask. A marker missed on all but one module must
                                                not realign.
``model_alignment_error_row_kept``              ``dead_lane``: module 3 joins 304 cycles ahead of the   a row read from             pass
                                                reads, beyond the buffer, and joins late at a marker    overwritten beats
                                                that module 0 misses, whose buffer overwrites it
                                                during the pause.
``model_alignment_no_overrun_check``            ``skew``: module 1 falls to 140 cycles late, beyond     rows after the marker out   pass
                                                the buffer, and no row may reach ``fab_rx`` after its   of place
                                                marker lands out of place.
``model_alignment_pause_window_from_pause``     ``skew``: module 1 joins 127 cycles after module 0 and  pass                        pass
                                                the pause must realign. ``dead_lane`` joins module 3
                                                129 cycles ahead, where the pause ends at module 3's
                                                overrun.
``model_alignment_pause_past_window``           none. A join landing in the first cycle of a pause      not run                     not run
                                                after the window has passed needs a running module at
                                                the end of the span, and no run sets that up.
``model_alignment_no_pause``                    ``dead_lane``: module 3's marker 25 cycles late at the  pass                        pass
                                                marker that adds it, nothing lost.
==============================================  ======================================================  ==========================  =======
