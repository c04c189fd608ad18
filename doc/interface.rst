Interface
=========

This page specifies what is seen at the ports of ``sru_top`` and ``sru_module`` and in the ring registers, fully enough to verify the block from. Cycle ``c`` is the time between rising edges ``c`` and ``c+1`` of ``clk``. A value driven in cycle ``c`` is sampled by its receiver at edge ``c+1``. Every output is driven from a register, except where a table says otherwise.

Constants
---------

========================  ===========  ==============================================
name                      value        meaning
========================  ===========  ==============================================
``NUM_MODULES``           8            partitions in the row (parameter, 6 to 8)
flit                      256 bits     bits 255 to 240 hold the CRC-16
beat                      128 bits     a flit crosses a module as beat 0 (bits 127:0), then beat 1
row slot                  2 cycles     one flit on every module
marker period             1,025 slots  1,024 rows, then one marker slot
``C0``                    27           credit pool
``R_MAX``                 4            longest fabric reaction time, in cycles
``MIN_ACTIVE``            5            fewest active modules that a mask may hold
skew buffer               128 beats    per module
staging                   4            flits per module, ``STAGE_DEPTH``
========================  ===========  ==============================================

``C0`` and ``STAGE_DEPTH`` are derived from the reference model in Credit pool and staging. The RTL reads them from ``rtl/sru_params.vh``.

Top ports
---------

Fabric transmit
~~~~~~~~~~~~~~~

==================  =====  =====  ===========================================================
port                dir    bits   meaning
==================  =====  =====  ===========================================================
``fab_tx_valid``    in     3      slot ``s`` holds a flit this cycle
``fab_tx_flit``     in     768    slot ``s`` is bits ``256s+255`` to ``256s``; slot 0 is the oldest
``fab_tx_ready``    out    1      the transmit path accepts flits
``fab_tx_credit``   out    2      credits returned this cycle, 0 to 3
==================  =====  =====  ===========================================================

The fabric holds a credit count ``F``. In a cycle with ``fab_tx_ready`` low, the fabric sets ``F`` to zero and the SRU ignores ``fab_tx_valid``. In a cycle with ``fab_tx_ready`` high, the fabric adds ``fab_tx_credit`` to ``F``, and may use each credit from the next cycle on. Each valid slot uses one credit, so the number of valid slots in a cycle is at most the credits received in earlier cycles and not yet used. The valid slots of one cycle need not be contiguous. They are taken in slot order, slot 0 first, and their flits travel and return in that order. Bits 255 to 240 of each slot are ignored.

The SRU never returns a credit while ``fab_tx_ready`` is low, so ``fab_tx_credit`` is zero in any cycle in which ``fab_tx_ready`` is zero, including the cycle of a reset. Let ``H`` be the credits held by the fabric plus the flits accepted and not yet released. In every cycle with ready high the SRU returns ``min(3, C0 - H)`` credits, so from ready's rise it returns the pool of ``C0`` credits, three a cycle, and then a credit for every flit that it releases. A flit is released in the cycle in which its row command reaches the partitions, which is the cycle before its first beat is on the PHY port.

Full throughput needs a fabric that uses a credit at most ``R_MAX`` cycles after it could first use it: a credit on ``fab_tx_credit`` in cycle ``c`` is used by a flit in cycle ``c+1+R`` with ``0 <= R <= R_MAX``. A slower fabric loses throughput, never data.

Fabric receive
~~~~~~~~~~~~~~

==================  =====  =====  ===========================================================
port                dir    bits   meaning
==================  =====  =====  ===========================================================
``fab_rx_valid``    out    3      slot ``s`` holds a data flit this cycle
``fab_rx_flit``     out    768    slot layout as for transmit; bits 255 to 240 of each slot are zero
``fab_rx_error``    out    3      the flit in slot ``s`` failed its CRC check
==================  =====  =====  ===========================================================

There is no back pressure. Flits arrive in the order in which the far transmitter accepted them. A flit whose CRC fails is delivered with ``fab_rx_error`` set. In a slot whose valid is low, ``fab_rx_error`` and the slot's 256 bits of ``fab_rx_flit`` are zero. All three valids are low while the core is in reset and while the receive path is not aligned.

PHY
~~~

=================  =====  ================  ==========================================
port               dir    bits              meaning
=================  =====  ================  ==========================================
``phy_tx_valid``   out    ``NUM_MODULES``   bit ``m``: module ``m`` sends a data beat
``phy_tx_data``    out    128 x modules     module ``m`` is bits ``128m+127`` to ``128m``
``phy_rx_valid``   in     ``NUM_MODULES``   bit ``m``: module ``m`` received a data beat
``phy_rx_data``    in     128 x modules
=================  =====  ================  ==========================================

Every module sends one beat in every cycle once the core is out of reset. ``phy_tx_valid`` is high on both beats of a data flit and low on idle and marker flits. While the core is in reset, ``phy_tx_valid`` and ``phy_tx_data`` are zero and ``phy_rx_*`` is ignored.

Ring
~~~~

====================  =====  =====  ===========================================
port                  dir    bits   meaning
====================  =====  =====  ===========================================
``ring_clk``          in     1      200 MHz, asynchronous to ``clk``
``ring_rst_n``        in     1      ring reset, active low, asynchronous
``ring_in_valid``     in     1      a frame is on ``ring_in_data``
``ring_in_data``      in     48
``ring_out_valid``    out    1
``ring_out_data``     out    48
====================  =====  =====  ===========================================

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================  =====  =====  ==================================================
port              dir    bits   meaning
================  =====  =====  ==================================================
``clk``           in     1      core clock, 1.0625 GHz
``rst_n``         in     1      core reset, active low, asynchronous
``scan_en``       in     1      shift enable
``test_mode``     in     1      bypasses the reset synchronizers; low in function
``scan_in``       in     10     chains 0 to 3 ``clk``, 4 ``ring_clk`` (top's own), 5 to 9 through the partitions
``scan_out``      out    10
================  =====  =====  ==================================================

Chain ``5+c`` enters partition 0's chain ``c`` and passes every partition in order before it leaves at ``scan_out[5+c]``. Chains 4 and 9 hold ``ring_clk`` flip-flops and the rest ``clk`` flip-flops. In the RTL the scan outputs are driven low; the chains are stitched in the layout.

Flit formats
------------

CRC
~~~

The CRC-16 has the polynomial ``0x1021``, starts at ``0xFFFF``, and takes the 240 bits 239 to 0 of the flit, bit 239 first, with no reflection and no final inversion. Shifting in a bit ``d`` takes ``f = crc[15] ^ d`` and then ``crc = (crc << 1) ^ (f ? 0x1021 : 0)``. The result goes into bits 255 to 240. Two checks: an all-zero payload gives ``0x2A45``, and the payload whose byte ``i`` (bit 239 in byte 0) is ``i`` for ``i`` from 0 to 29 gives ``0x3554``.

Scrambler
~~~~~~~~~

Data and idle beats are scrambled by an additive scrambler. The key sequence is ``b[n]``, with ``b[n] = 1`` for ``n`` from 0 to 30 and ``b[n] = b[n-28] ^ b[n-31]`` after that. Beat ``k`` after a marker, counted from zero at the first beat of the first row after it, is XORed with the 128 bits ``b[128k]`` (into bit 0) to ``b[128k+127]`` (into bit 127). Beat 0 therefore takes ``0x0e3800001f800000380000007fffffff`` and beat 1 ``0x80e38e3801f81f800380380007ff8000``. The count restarts after every marker on every module and runs over data and idle beats alike. Marker beats are not scrambled.

Flit kinds
~~~~~~~~~~

======  ==============  ====================================================================
kind    valid on PHY    content before scrambling
======  ==============  ====================================================================
data    1, 1            bits 239 to 0 from the fabric, CRC in 255 to 240
idle    0, 0            all zero, scrambled
marker  0, 0            below, not scrambled
======  ==============  ====================================================================

The receiver takes a flit's kind from its beat 0 alone. A flit whose beat 0 has ``phy_rx_valid`` high is a data flit whatever its beat 1 carries, and its CRC is checked as for any data flit. A flit whose beat 0 has it low is never delivered. A data flit cut by the sender's core reset after its beat 0 reaches the receiver with beat 1 all zero and ``phy_rx_valid`` low. Its descrambled beat 1 then holds the receiver's key bits, so its CRC check fails unless those bits happen to match, and it is delivered with ``fab_rx_error`` set and counted in ``CRC_ERRORS``.

Marker
~~~~~~

=============  ==========================================================
bits           content
=============  ==========================================================
7 to 0         mask in use from the next row (bit ``m`` for module ``m``)
15 to 8        complement of bits 7 to 0
127 to 16      the pattern ``0x5352552d524f572d4d41524b4552`` (ASCII ``SRU-ROW-MARKER``)
135 to 128     the sender's own mask register
143 to 136     complement of bits 135 to 128
159 to 144     marker sequence number, from 0 after a core reset, one more at each marker
160            1 while the sender's receive path is aligned
239 to 161     zero
255 to 240     CRC-16 of bits 239 to 0
=============  ==========================================================

A receiver detects a marker from beat 0 alone: ``phy_rx_valid`` low, bits 127 to 16 equal to the pattern, and bits 15 to 8 the complement of bits 7 to 0. The detect is registered with the beat. Beat 1 is checked by its complement field and the CRC. On a module whose reads run, including one that waits in a pause, a detected marker whose beat 1 fails either check still gives the mask in use and the marker's place, but none of the fields of its beat 1 is taken. In an alignment, and on a module that the marker adds, such a marker does not count (Sequence check, Markers while running). A marker that fails its CRC is counted in ``CRC_ERRORS``. A predicted marker that is not detected is counted in ``MARKERS_MISSED`` and is stored as a marker, and since its CRC is checked as for any flit it is usually counted in ``CRC_ERRORS`` too.

Bit 160 is the sender's receive state (``STATUS`` bit 0) in the cycle in which the marker's command is loaded, which is 3 cycles before the marker's beat 0 is on the sender's PHY port. The receive path counts as aligned while its reads run or are paused for a joining module.

Transmit
--------

Rows and slots
~~~~~~~~~~~~~~

The link runs in row slots of two cycles on every module at once. Every slot carries a data row, an idle row or, in every 1,025th slot, a marker row. A marker goes out on every module, active or not, so markers stand at the same row on every module. A row's index ``r`` is its slot's count since the last marker, from 0 to 1023, idle rows included.

After a core reset the first 64 slots carry idle rows on every module, and the slot after them carries the first marker. The PHY output register takes its first beat at the edge at which the core leaves reset (Resets). With that beat in cycle 0, the quiet slots take cycles 0 to 127, the first marker's beats are on the port in cycles 128 and 129, row 0 follows in cycles 130 and 131, and the second marker's beat 0 is in cycle 2,178. The quiet beats have ``phy_tx_valid`` low and carry scrambled idle flits, quiet beat ``k`` taking the key bits ``b[128k]`` to ``b[128k+127]`` as if a marker had gone just before cycle 0. The quiet slots have no row index and hold no data row and no mask sample.

The active mask holds ``A`` modules. A data row has ``K = min(A, 6)`` positions. Position ``j`` of row ``r`` goes to the ``((K*r + j) mod A)``-th active module, counting active modules upward from module 0. A module without a position in a row sends an idle flit. Modules outside the mask send idle flits and markers.

Each cycle, the valid slots of the fabric fill the next positions of the open row and then open the next row. A row opened by a flit in cycle ``t`` gets the first slot that starts at edge ``t+4`` or later, is not a marker slot, and is not already given to a row. The row stays open to flits of later cycles ``t'`` while its slot starts at edge ``t'+4`` or later, and closes when it is full or when it can take no more. Its unused positions carry idle flits. A lone flit presented in cycle ``t`` therefore has its first beat on the PHY port in cycle ``t+4`` or ``t+5``, or two cycles later when a marker holds its slot.

Transmit latency is the cycle in which the flit's second beat is on the PHY port less the cycle in which the fabric presents the flit. It is 5 or 6 for a lone flit, by slot phase, and 7 or 8 when a marker holds its slot. The edges below are for the favourable phase, with the flit presented in cycle 0.

=====  ==========  =============================================================
edge   level       stage
=====  ==========  =============================================================
1      top         fabric input register, slot-to-module selects
2      partition   staging register
3      partition   row command register; CRC of the staging flit registered
4      partition   beat 0 in the PHY output register (from staging or the FIFO)
5      partition   beat 1 in the PHY output register
=====  ==========  =============================================================

Masks
~~~~~

The transmitter uses the core's copy of its own mask register (ring register ``TX_MASK``) ANDed with the far own-mask register. A mask change takes effect only at one of its own markers. The transmitter samples the combined mask in the slot with index 992 of each period and sends it in the next marker as the mask in use. Rows after that marker use it, and no row striped under the old mask leaves after the marker. A combined mask with fewer than ``MIN_ACTIVE`` modules is not used, and the previous one stays.

The sample takes both registers as they are in the cycle in which beat 0 of slot 992 is on ``phy_tx_data``, which is cycle 2,114 of period 0 in the timeline of Rows and slots. A far beat 1 that passes its checks on ``phy_rx_data`` in cycle ``f`` is in the far own-mask register from cycle ``f+4``, and a load of the core's copy of ``TX_MASK`` at edge ``t`` counts from cycle ``t``.

The far own-mask register takes bits 135 to 128 of every far beat 1 that passes its checks, on any module, inside the receive mask or not. When beats pass on several modules in one cycle, the lowest-numbered module's field is taken. The register is zero after a core reset, and ``STATUS`` bits 31 to 24 show it.

After a core reset no sample has been used yet, so the first marker and every marker up to the first used sample announce every module (bits ``NUM_MODULES-1`` to 0 set). A transmitter therefore never announces fewer than ``MIN_ACTIVE`` modules. The own-mask field of a marker (bits 135 to 128) is the core's copy of ``TX_MASK`` when the marker's command is loaded, which is zero until the copy has loaded after a core reset (Resets). A far marker sent before the far core's copy loaded therefore leaves a combined mask of no module, which is not used.

From release 1.1 ``STATUS`` reports refused masks. Bit 2 shows whether the last reporting sample found fewer than ``MIN_ACTIVE`` modules in the combined mask, so that the transmitter refused it, and bit 3 whether the core's copy of ``TX_MASK`` alone held fewer than ``MIN_ACTIVE`` modules at that sample. A sample reports when, in the cycle of the sample, the core's copy has loaded since the last core reset and the far own-mask register has taken a far beat 1 since that reset, in either order. A load at edge ``t`` counts from cycle ``t``, and a far beat 1 on ``phy_rx_data`` in cycle ``f`` counts from cycle ``f+4``. A reporting sample writes both bits, each set or clear, into ``STATUS`` from the cycle after the sample, which is cycle 2,115 for period 0 and 2,050 cycles later in each later period. Every other sample leaves both bits as they are. Every module count of a mask is taken over bits ``NUM_MODULES-1`` to 0.

===================================================  =========  =========
state at a reporting sample                          bit 2      bit 3
===================================================  =========  =========
combined mask holds ``MIN_ACTIVE`` modules or more   0          0
combined mask short, core's copy not short           1          0
core's copy short                                    1          1
===================================================  =========  =========

Bit 2 set with bit 3 clear therefore means that the far own-mask register at the sample, alone or with the core's copy, left fewer than ``MIN_ACTIVE`` modules. That register holds the field of the last far beat 1 that passed on any module, which can be an older marker's from a module outside the receive mask. Bit 2 clear at a reporting sample means that the sampled mask is used from the next marker on, so bits 15 to 8 still show the old mask until then.

Both bits are zero after a core reset and stay zero until the first reporting sample, so both bits clear also mean that no sample has reported since the core reset, which ``STATUS`` does not show. A far core reset sends markers whose own-mask field is zero until the far core's copy loads. A reporting sample that finds the far own-mask register zero sets bit 2 and leaves bit 3 as the core's copy gives it. A ring reset alone leaves both bits in the core as they are, though ``STATUS`` reads zero until the next snapshot (Control ring). The core's copy keeps its value while the ring logic is in reset and takes every module within 64 ``ring_clk`` cycles of the ring logic leaving reset, so the first reporting sample after that load clears bit 3, and sets bit 2 only if the far own-mask register at that sample holds fewer than ``MIN_ACTIVE`` modules.

A ``STATUS`` read served at least 520 ``ring_clk`` cycles after a ``TX_MASK`` write was served shows a reporting sample that used the written value, provided the reporting conditions hold. The bound is 64 cycles for the handshake, 386 for a marker period and 64 for the snapshot. The value of ``ID`` is the same in releases 1.0 and 1.1, where bits 7 to 2 of ``STATUS`` read zero, so software can't tell from the SRU's registers whether the bits are reported.

Receive
-------

Each module registers every beat, detects markers on the port bits, descrambles, checks the CRC over both halves, and writes every beat, data or control, into its skew buffer, the kind of flit and its CRC result in place of the CRC field. Each module predicts its next marker 2,050 beats after its last, and after two predicted markers missed in a row it predicts none until its next detect. The descrambler restarts at every predicted marker, even where the marker is not seen.

Each module reports to the aligner every marker detect with its mask in use, the fields of that marker's beat 1 three cycles later if the beat passes its checks, every predicted marker that it did not detect, and its errors. The cycles of these reports are given in Partition ports.

Alignment
~~~~~~~~~

While not aligned, the aligner opens an alignment only on the detect of a module whose own bit is set in the mask in use of the marker that it detected (bits 7 to 0). That detect sets the alignment's mask, opens its window and gives the expected sequence number (Sequence check). Detects of modules outside their own marker's mask open nothing. When several such modules detect in one cycle, the lowest-numbered module's mask is taken. The aligner then waits for the markers of every module in that mask and starts the reads. The start reaches every partition exactly 3 cycles after the last marker detect. All modules in the mask then read one beat per cycle from the marker's row on, and the merge returns the rows. The receive mask is the mask in use of each marker, from the row after it.

========  ==========  ============================================================
edge      level       stage, after the last module's first marker beat in cycle 0
========  ==========  ============================================================
1         partition   PHY input register, marker detect
2         top         aligner register
3         top         distribution register beside each partition
4         partition   start register (``rx_align_run`` registered), beat 1's fields
5         top         sequence check register
5, 6      partition   skew-buffer reads of beats 0 and 1
6         top         start confirmed or withdrawn
7         partition   output register
8, 9      top         fabric output register, positions 0 to 2 then 3 to 5
========  ==========  ============================================================

Receive latency is the cycle in which the flit is on ``fab_rx_*`` less the cycle in which the last module's second beat of its row is on the PHY port. It is 7 for positions 0 to 2 and 8 for positions 3 to 5.

The last marker of the mask may be detected at most 120 cycles after the first, or alignment starts again with the next detect that can open one. An error report of a module of the alignment's mask before the start is confirmed abandons the alignment, and alignment starts again in the same way.

When ``rx_align_run`` rises, a partition starts its reads at the last marker that it detected. A predicted marker that it did not detect does not move that start. The aligner therefore raises ``rx_align_run`` on a module, at a start, a restart or a join, only after that module's detect of the marker has counted.

Sequence check
^^^^^^^^^^^^^^

A marker counts for an alignment only if its beat 1 passes its checks and carries the alignment's sequence number, which is that of the first marker. The number is taken from the modules of the first marker's mask that detect it in the detect's cycle, as the OR of their numbers, so where those differ, at least one of them fails its check. Beat 1's fields of a detect in cycle ``d`` are at the aligner in cycle ``d+3``, on ``rx_align_own_valid`` and ``rx_align_seq``. The aligner compares the sequence number in that cycle and registers the result, so the check of a detect in cycle ``d`` is known in cycle ``d+4``. A check fails when ``rx_align_own_valid`` is low in cycle ``d+3`` or the sequence number differs.

A check of a module of the mask that fails before the start abandons the alignment, and alignment starts again with the next detect. The start is decided in the cycle of the last detect, before the checks of the last 4 cycles' detects are known, so that it keeps its 3 cycles. With the last detect in cycle 1, as in the table, a failed check in cycles 2 to 5 withdraws the start. In the cycle of the failure, the aligner register and every distribution register are cleared at the next edge, and the start registers clear one edge later, at edge 7 at the latest. By then the partitions have read the marker's two beats and the first beat of row 0 at most, so no data row reaches an output register. A failure in cycle 2 clears the distribution registers before they are set, and no partition starts.

A start that no check withdraws is confirmed at edge 6. The receive path counts as aligned (``STATUS`` bit 0 and marker bit 160) from cycle 6 on, and a withdrawn start is never reported as aligned.

Markers while running
^^^^^^^^^^^^^^^^^^^^^

While the reads run, the aligner decides on each marker in the cycle that begins 4 edges before the edge at which the running modules read that marker's beat 0. A detect counts for that marker only when it is registered between 128 and 4 edges before that edge, a span of 125 edges. An older detect belongs to an earlier marker and is ignored, because the marker that it reports would be overwritten in a skew buffer of 128 beats before it was read.

A start, a join and a restart admit only detects of this span or of the alignment window, so every module of the receive mask has its detects registered between 128 and 4 edges before the reads reach the marker, and the beats 0 of one marker reach the modules of a receive mask at most 124 cycles apart. Resets relies on this bound. A module outside the receive mask can be later by any amount.

The mask of the next marker comes from the first detect of a module of the receive mask within the span, from the lowest-numbered module when several detect in that cycle. Each module reports a predicted marker that it did not detect on ``rx_align_missed``, in the cycle in which its detect would have been registered. When every module of the receive mask reports that marker missed within the span, the aligner realigns at its decision, and the rows read after it are dropped (Dropped rows). A missing or damaged marker on some of the modules, where the previous one was seen, is counted and the reads go on.

The sequence numbers of the running modules' markers are not compared. The expected number goes up by one at each marker that the reads pass. A far core reset whose first marker lands exactly where this receiver predicts one is neither missed nor misplaced, so the reads go on and the expected number keeps the old count. The next marker that adds a module then fails that module's check and realigns, at the cost of about a marker period of rows. That marker can be the far end's first one, which announces every module.

When a marker adds modules to the receive mask, the added modules start at that marker. An added module's marker is in time when its detect counts for the marker by the span above, and its check has not failed by the decision. The sequence number expected from an added module is that of the marker that the running modules reach, which is the first marker's sequence number plus the markers read since. Added modules in time start in step with the others and nothing is lost or delayed. The running modules keep reading, so a running module that missed that marker is not restarted and stays in step. The check of an added module's detect in the last 4 cycles before the decision comes after it, and if it fails, the aligner realigns in the same way as it withdraws a start. The distribution registers clear at the next edge, and the running modules stop after the first beat of the marker's row 0 at the latest.

Otherwise the reads of every module pause before that marker's beat 0. The pause waits for a counted detect of that marker from every module of the new mask, running modules and added modules alike, since each restarts at the last marker that it detected. Detects in the span before the decision count, and so do detects during the pause. The restart reaches every partition 3 cycles after the last of these detects, and every module of the new mask then reads from that marker's row on. An added module whose detect falls in the span is still not in time when its check has already failed at the decision. Its detect then does not count for the pause, which ends in a realignment. A pause ends in a realignment when these detects are not complete by the 120th cycle after the first detect of a running module, also when that cycle passed before the pause began, when an added module's check fails, or when a module of the new mask reports an error.

A running module that missed the marker at which a pause is decided therefore ends the pause in a realignment. The reads then resume at the next alignment, from a later marker, so the rows of about a marker period are lost for a single missed marker.

The receive path stays aligned (``STATUS`` bit 0 and marker bit 160) through a pause and its restart. Only the checks of the added modules apply to a restart. A failed check of a detect of the last 4 cycles before the restart comes after it and withdraws the restart in the same way as a start, and the aligner realigns.

A module outside the receive mask is not read, so it reports an overrun, and ``rx_align_error`` rises 130 cycles after ``rx_align_marker`` reports the module's last detected marker. The aligner ignores ``rx_align_error`` from modules outside the receive mask. It realigns when any module in the mask reports two missed markers in a row, a marker out of its predicted place, or a write that would overrun the unread part of its skew buffer. Reads then stop, and alignment starts again from the next marker.

Dropped rows
^^^^^^^^^^^^

A row is delivered only if the receive path is aligned and no module of the receive mask has ``rx_align_error`` high in the cycle in which the partitions read the row's second beat, which is 3 cycles before the row's positions 0 to 2 are on ``fab_rx_*``. The partitions read a beat 2 cycles after the aligner issues it, so when the aligner stops the reads for a realignment, the rows whose second beats are read in the next two cycles are dropped, and so is the row whose second beat is read in the cycle of an error. A dropped row leaves the valids, errors and flits of all three fabric slots zero in both of its cycles.

``REALIGNS`` counts each time the receive path stops being aligned, so a withdrawn start does not count, and a withdrawn restart or join and a pause that ends in a realignment do. ``LOST_ROWS`` counts from the first cycle after the first aligned cycle since a core reset. It adds, for each run of ``n`` consecutive cycles in which the path is not aligned, ``n/2`` rounded down, and one for each row that an error drops while the path is aligned. A pause counts as aligned, so its cycles are not counted, also when it ends in a realignment.

Resets
------

``rst_n`` must be low for at least 2 ``clk`` edges and ``ring_rst_n`` for at least 2 ``ring_clk`` edges, with the clock running. ``rst_n`` and ``ring_rst_n`` are synchronized once at the top and reach every partition and the top's own logic through equal pipelines, so that all leave reset in the same cycle. The core logic leaves reset 4 ``clk`` edges after the first edge at which ``rst_n`` is sampled high, and the ring logic 3 ``ring_clk`` edges after ``ring_rst_n`` is sampled high. The core logic is in reset at every ``clk`` edge from the fourth after ``rst_n`` is first sampled low to the third after it is first sampled high, and in test mode from the second to the first.

A core reset alone empties both paths, drops the alignment, clears the core's counters and its copy of the configuration, and keeps the ring's registers. While it lasts, and afterwards until the conditions below hold, ``fab_tx_ready`` is low and the link carries markers and idle rows only, beginning with the 64 quiet slots of Rows and slots. The PHY outputs are zero during the reset and the quiet slots take 128 cycles, so the last marker sent before the reset and the first sent after it are more than 128 cycles apart on the port. One marker's beats 0 reach the modules of a receive mask at most 124 cycles apart (Alignment, Markers while running), so at the far receiver every marker sent before the reset lands on every module of its receive mask before the first marker sent after it lands on any of them. Modules outside that mask can be later, and the far receiver takes no receive state from them.

The handshake that carries ``TX_MASK`` into the core repeats without a write. After a core reset alone the core's copy therefore loads again without any ring access, within 64 ``ring_clk`` cycles of the core leaving reset, provided the ring is out of reset.

``fab_tx_ready`` is high in a cycle when both of the following hold, and low otherwise.

* Since the reset a marker has gone out whose mask was sampled (Masks) with the core's copy of ``TX_MASK`` loaded, with the far own-mask register loaded since the reset (Masks), and with at least ``MIN_ACTIVE`` modules in the combined mask. Its beat 1 was on the PHY port in an earlier cycle.
* The far receive state is set. A far beat 1 on ``phy_rx_data`` in cycle ``f`` that passes its checks counts only if its module is in the receive mask and this die's receive path is aligned in cycle ``f+3``. It then sets the state with bit 160 set and clears it with bit 160 clear, for cycle ``f+5`` on. When beats with the bit set and clear count on different modules in the same cycle, the clear one wins. The state is clear after a core reset and whenever this die's receive path is not aligned: a cycle ``c`` in which it is not aligned takes ready low in cycle ``c+2``.

Ready therefore rises in the cycle after beat 1 of the marker that meets the first condition, or 5 cycles after beat 1 of a counted far marker with bit 160 set if that comes later. It falls 5 cycles after beat 1 of a counted far marker with bit 160 clear, or 2 cycles after this receive path stops being aligned. The far marker on which this receive path aligns arrives before the path counts as aligned (Sequence check), so it cannot set the state, and the first far marker that can is the next one. After any realignment of this receive path, and after a core reset at either end, ready therefore stays low at least until the far marker that follows the one on which this receive path aligned, about a marker period later. While the far end sends no markers, for example during a far core reset longer than a marker period, this receive path realigns (Alignment, Markers while running) and ready stays low. The first credits come in the cycle in which ready rises. When ready falls, the credits that the fabric holds lapse (Fabric transmit) and the flits already accepted are still sent, so from the next rise the SRU returns the pool less the flits accepted and not yet released.

A ring reset alone returns the ring's registers to their reset values and leaves the core running. The ring logic is in reset at every ``ring_clk`` edge from the third after ``ring_rst_n`` is first sampled low to the second after it is first sampled high. A frame on ``ring_in_*`` in a cycle that ends at one of those edges is dropped, and so are the frames in the ring's pipeline. A frame in the cycle that ends at the third edge after ``ring_rst_n`` is sampled high, or later, is served. ``ring_out_valid`` is low from the first of those edges until the first frame taken after the reset has passed every node. A mask change that the reset causes is sampled and takes effect as any other does (Masks). A ``TX_MASK`` write whose handshake has not completed when the ring logic enters reset either reaches the core's copy before the reset value or not at all, and the copy never takes any other value.

Control ring
------------

Frames
~~~~~~

A frame takes one ``ring_clk`` cycle and passes each node in one cycle: the top's node first, then partitions 0 to ``NUM_MODULES-1``.

=========  ==========  =========================================================
bits       field       meaning
=========  ==========  =========================================================
31 to 0    data        write data, or read data once served
39 to 32   register    register index
43 to 40   node        0 for the next node; each node passes ``node-1`` (mod 16) on
44         write       1 write, 0 read
45         done        set by the node that served the frame
47 to 46   reserved    passed on unchanged
=========  ==========  =========================================================

A node serves a valid frame whose ``done`` is 0 and whose ``node`` is 0. It sets ``done``, decrements ``node`` as every node does, performs a write or puts the register's value into ``data`` for a read, and passes the other fields unchanged. Reads of an unused index return zero and writes to it, or to a read-only register, are ignored, and both are still marked done. A frame that no node serves leaves with ``done`` at 0. Ring frames that meet a node on the same cycle as a core event are served with the snapshot that the node holds, so the order between a counter update and a read is free within the snapshot delay of 64 ``ring_clk`` cycles.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

=======  =================  ======  ==============  ======================================================
index    name               access  reset           meaning
=======  =================  ======  ==============  ======================================================
0        ``ID``             RO      ``0x53520008``  ``0x5352`` and ``NUM_MODULES`` in bits 7 to 0
1        ``TX_MASK``        RW      all modules     own mask register, bits ``NUM_MODULES-1`` to 0
2        ``STATUS``         RO      0, see text     bit 0 receive aligned, bit 1 ``fab_tx_ready``, bit 2 mask refused, bit 3 own mask short (Masks, release 1.1), bits 15:8 transmit mask in use, 23:16 receive mask in use (zero while not aligned), 31:24 far own-mask register
3        ``REALIGNS``       RO      0               times the receive path stopped being aligned (Dropped rows)
4        ``LOST_ROWS``      RO      0               row slots not aligned since the first alignment, and rows dropped by an error while aligned (Dropped rows)
=======  =================  ======  ==============  ======================================================

Partition registers (node ``1+m``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ===================  ======  ======  ==============================================
index    name                 access  reset   meaning
=======  ===================  ======  ======  ==============================================
0        ``CRC_ERRORS``       RO      0       data flits and markers that failed the CRC, from a marker detect until two markers are missed in a row, whether or not their rows are kept
1        ``MARKERS``          RO      0       markers detected
2        ``MARKERS_MISSED``   RO      0       predicted markers that were not detected
=======  ===================  ======  ======  ==============================================

Counters are 32 bits, wrap, live in the core domain and are cleared by a core reset. The ring holds a snapshot of each, and of ``STATUS``, that is at most 64 ``ring_clk`` cycles old. A ring reset clears the snapshots, so every read-only register except ``ID`` reads zero until the next snapshot arrives. After a core reset ``STATUS`` holds every module in bits 15 to 8 and zero in the other bits. ``TX_MASK`` reaches the core within 64 ``ring_clk`` cycles of its write through a request and acknowledge handshake whose data is held stable. A load of the core's copy counts for a sample as Masks gives. While the core is in reset the snapshots are not refreshed and keep their last values until at most 64 ``ring_clk`` cycles after the core leaves reset. Bits 31 to ``NUM_MODULES`` of ``TX_MASK`` read zero and writes to them are ignored.

Partition ports
---------------

The partition is hardened once and placed ``NUM_MODULES`` times. All its inputs are driven from top registers, except ``tx_in_*``, which comes from the top's fabric input register, or for modules 3 and 4 from the dispatch's hold register, through the dispatch mux, and ``phy_rx_*``, which comes from the port.

========================  =====  ======  =======  ======================================================================
port                      dir    bits    edge     meaning
========================  =====  ======  =======  ======================================================================
``clk``                   in     1       north
``rst_n``                 in     1       north    synchronous, from the top's reset pipeline
``scan_en``               in     1       north
``test_mode``             in     1       north
``scan_in``               in     5       north    chains 0 to 3 ``clk``, 4 ``ring_clk``
``scan_out``              out    5       north
``tx_in_valid``           in     1       north    a flit for this module's staging
``tx_in_flit``            in     240     north    its bits 239 to 0
``tx_row_start``          in     1       north    the command below is for the slot whose beat 0 is on the PHY port two cycles later
``tx_row_kind``           in     2       north    0 idle, 1 data (the oldest queued flit), 2 marker
``tx_row_mask``           in     8       north    marker bits 7 to 0
``tx_row_own``            in     8       north    marker bits 135 to 128
``tx_row_seq``            in     16      north    marker bits 159 to 144
``tx_row_aligned``        in     1       north    marker bit 160
``rx_out_valid``          out    1       north    the output register holds a data flit
``rx_out_error``          out    1       north    and it failed its CRC
``rx_out_flit``           out    240     north    its bits 239 to 0
``rx_align_marker``       out    1       north    a marker was detected on this cycle's beat
``rx_align_mask``         out    8       north    its mask in use
``rx_align_own``          out    8       north    the own-mask field of a marker's beat 1
``rx_align_own_valid``    out    1       north    beat 1 passed its checks this cycle
``rx_align_seq``          out    16      north    bits 159 to 144 of that beat 1
``rx_align_far_aligned``  out    1       north    bit 160 of that beat 1
``rx_align_missed``       out    1       north    a predicted marker was not detected on this cycle's beat
``rx_align_error``        out    1       north    two missed markers, a misplaced marker, or an overrun
``rx_align_run``          in     1       north    read the skew buffer; a rise starts at the last marker detected here, not at a predicted one
``phy_tx_valid``          out    1       south
``phy_tx_data``           out    128     south
``phy_rx_valid``          in     1       south
``phy_rx_data``           in     128     south
``ring_clk``              in     1       west
``ring_rst_n``            in     1       west     synchronous to ``ring_clk``
``ring_in_valid``         in     1       west
``ring_in_data``          in     48      west
``ring_out_valid``        out    1       east
``ring_out_data``         out    48      east
========================  =====  ======  =======  ======================================================================

``tx_row_start`` is high every other cycle, in the cycle whose ending edge registers the command. A data command always finds a flit queued, because the top opens rows only for flits that have reached staging at least two cycles before the slot. ``rx_out_*`` changes only at a row boundary and holds for the two cycles of the row. ``rx_align_run`` rises in the cycle before the partition reads the marker's beat 0.

For a marker whose beat 0 is on ``phy_rx_data`` in cycle ``b``, ``rx_align_marker`` and ``rx_align_mask`` are valid in cycle ``b+1``. If its beat 1 passes its checks, ``rx_align_own_valid`` is high in cycle ``b+4``, and ``rx_align_own``, ``rx_align_seq`` and ``rx_align_far_aligned`` hold that beat's fields from cycle ``b+4`` until the next beat 1 that passes. ``rx_align_missed`` is high in cycle ``b+1`` when the partition predicted a marker at beat ``b`` and did not detect one there, and it is the event that ``MARKERS_MISSED`` counts.
