Specification
=============

The striping and reassembly unit (SRU) connects the I/O die's fabric to one die-to-die port. In the transmit direction it takes up to three 256-bit flits per cycle from the fabric and spreads them in rotation over the active PHY modules, 128 bits per module per cycle. In the receive direction it removes the skew between the modules' streams and returns the flits to the fabric in the order in which they were sent. Both directions carry 768 bits per cycle at 1.0625 GHz.

Each PHY module has its own hardened partition, ``sru_module``, which holds the module's transmit FIFO, CRC, scrambler, receive checks and skew buffer. ``NUM_MODULES`` instances of it sit in one row along the south edge of the top level, ``sru_top``. The top level's logic (dispatch, row scheduling, alignment, merge and the head of the control ring) lies in a strip above the row. The ports, timing, flit formats and registers that verification works from are specified in Interface. This page gives the structure of the design, its floorplan and clocking, and the derivation of its main sizes and margins.

Levels and names
----------------

=========================  ==========================================================
item                       name
=========================  ==========================================================
top level                  ``sru_top``
partition                  ``sru_module``, ``NUM_MODULES`` instances from a generate loop
module count               ``NUM_MODULES``, 8, from 6 to 8 allowed
core clock and reset       ``clk`` (1.0625 GHz, 0.941 ns), ``rst_n``
ring clock and reset       ``ring_clk`` (200 MHz, 5 ns), ``ring_rst_n``
modes                      ``func``, and ``shift`` with both clocks at 100 MHz
SRAM macro                 ``fakeregfile_128x64``, wrapped as ``sru_sram_128x64``
clock gate                 ``sru_clock_gate``
synchronizers              ``sru_sync`` (data), ``sru_reset_sync`` (reset)
=========================  ==========================================================

The port prefixes are ``fab_tx_``, ``fab_rx_``, ``phy_tx_``, ``phy_rx_``, ``ring_in_`` and ``ring_out_`` at the top, and ``tx_in_``, ``tx_row_``, ``rx_out_`` and ``rx_align_`` on the partition's north edge. Their lists are in Interface, Top ports and Interface, Partition ports.

Link format
-----------

A flit is 256 bits and crosses a module in two 128-bit beats. Bits 255 to 240 hold a CRC-16 over the 240 payload bits, which the transmitter fills and the receiver checks. The link runs in row slots of two cycles. Each slot carries one row on every module at once, which is a data row, an idle row or a marker row. One slot in 1,025 is a marker row, so markers stand at the same row on all modules and follow every 1,024 rows.

Data and idle beats are scrambled by an additive scrambler of the x^31 type that restarts after every marker. Idle flits are all zero before scrambling. Markers are sent unscrambled. A marker's beat 0 carries a fixed pattern, the mask in use from the next row and its complement, so a receiver can detect a marker and take its mask from one beat. Beat 1 carries the sender's own mask register with its complement, a sequence number, the sender's receive state in bit 160 and the CRC. ``phy_tx_valid`` is high on both beats of a data flit and low on control flits, so a data flit cannot be taken for a marker. The polynomial, the scrambler's key sequence and the bit layout of the marker are given in Interface, Flit formats.

Transmit
--------

Rows and dispatch
~~~~~~~~~~~~~~~~~

A data row has one position on each of ``K = min(A, 6)`` modules, where ``A`` is the number of active modules, and a row's index is its slot's count since the last marker. The rule that maps a row's positions onto the active modules is in Interface, Rows and slots. When the top opens a row it fixes the row's slot, and with it the row's index and mask, so both ends number rows the same way at every module count.

The fabric's valid flits of one cycle fill the next positions of the open row in slot order and then open the next row. A row stays open while a later flit could still make its slot. Flits therefore never wait for later row-mates, and a marker or a burst delays rows without leaving them part empty. Unused positions of a closed row carry idle flits.

The fabric input register sits at the top's centre, below the fabric port. In the next cycle each flit is dispatched through a 3:1 slot select beside its partition into that partition's staging register. The top keeps a dispatch record of each partition's staging writes, so it knows without status from the partitions that all flits of a row have arrived before the row's command is sent.

Dispatch hold
~~~~~~~~~~~~~

A partition's staging takes one flit a cycle. At eight modules one cycle's flits can finish row 1023 under the old mask and open row 0 under a new mask, and the two rows can then give one partition two flits in that cycle. With mask ``0x7f`` in use, for example, row 1023 puts positions 4 and 5 on modules 3 and 4, and under ``0xf8`` row 0 puts position 0 on module 3. Closing the last row early would avoid the case but break the row rule, which keeps a row open while a later flit can still make its slot.

The dispatch therefore holds the later of the two flits in a hold register for one cycle and writes it into staging a cycle late. Its row is row 0, whose slot follows the marker slot and starts at least eight edges after the flit was presented, so the late write still meets the row command. The collision compare uses only the flits' targets, which come from registered state, so it runs in parallel with the late fabric valids. An enumeration of every pair of masks with at least ``MIN_ACTIVE`` modules and every split of a cycle's flits between row 1023 and row 0 found the case only on modules 3 and 4 at eight modules, and never at six or seven. The hold is therefore built for modules 3 to ``NUM_MODULES-4`` only, and an assertion checks that every other partition takes at most one flit a cycle.

Staging, FIFO and bypass
~~~~~~~~~~~~~~~~~~~~~~~~

The partition computes the CRC from staging and writes each flit into its FIFO as two 128-bit words in two cycles, one flit after another in arrival order. Staging has two read ports, one for the FIFO's writes and one for the bypass below, so that the FIFO's writes go on with the next flit while the bypass sends one. A partition can receive flits in consecutive cycles at any module count, because the last position of one row and the first of the next can fall on the same module. With five active modules a burst does so repeatedly. The staging register is therefore more than one flit deep at any count. It holds ``STAGE_DEPTH`` = 4 flits, the backlog that the credit pool allows with five modules.

A flit whose FIFO is empty when its row command arrives leaves from staging through the bypass. The bypass is timed so that the row command is registered at edge 3 and beat 0 reaches the PHY output register at edge 4 (Interface, Rows and slots). A flit presented in cycle ``t`` can then take a slot that starts at edge ``t+4``, which keeps the transmit latency within its limit in both slot phases (Design review, S4).

Credits
~~~~~~~

The fabric may send a flit only against a credit. After a core reset the top issues the pool of ``C0`` credits and then returns a credit for each flit that it releases. The pool covers the credit loop at full rate for a fabric that reacts within ``R_MAX`` cycles, and it is held down by the staging depth that a five-module burst needs, so the FIFO does not fill. The FIFO's depth also absorbs the marker rows. The pool is ``C0`` = 27 credits for ``R_MAX`` = 4, and both it and the staging depth are derived from the reference model in Credit pool and staging. The credit rules at the port are in Interface, Fabric transmit.

Receive
-------

Detection and skew buffer
~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition registers every beat at its PHY input and compares the marker pattern on the port bits, so a marker detect is registered with its beat. The beat is then descrambled and the CRC is checked over both halves. Every beat, data or control, is written into the skew buffer with the flit's kind and CRC result in place of the CRC field. Writing all beats keeps the buffers of all modules in step by row, so after alignment the reads run without data-dependent control.

Each partition predicts its next marker one marker period after its last and restarts its descrambler at the predicted row, even when that marker is damaged. A single missing or damaged marker is counted and the reads go on. Two missing markers in a row, a marker out of place, or a write that would overrun the unread part of a skew buffer is reported to the aligner, which stops the reads and aligns again. When its reads start, a partition starts at the last marker that it detected, not at a predicted one, so the aligner starts a module's reads only at a marker whose detect from that module it has counted.

Alignment
~~~~~~~~~

The aligner at the top opens an alignment on the first detect of a module that its own marker's mask includes, takes the mask of that marker and waits for the markers of all modules in it. The start then passes three registers, the aligner register at the centre, a distribution register beside each partition and the partition's start register. The loop crosses the partition boundary twice, and each crossing has a full cycle. All active partitions then read one beat per cycle from the marker's row onward.

Every marker that an alignment or a join counts must belong to the right period. Its detect must fall in a span that ends shortly before the reads reach it and is shorter than the skew buffer's depth (Protocol rules, P3), and its beat 1 must pass its checks and carry the sequence number expected (P4). Beat 1 reaches the top after the detect, too late for the start, so the aligner starts on the last detect and withdraws the start when a check fails, before any data row reaches a partition's output register. The aligner also realigns when a marker is missed on every module of the receive mask (P5). The merge drops every row read while the receive path is not aligned and the row read when a module of the mask reports an error (P6), so nothing read after a fault reaches the fabric. The pipeline, the spans and the realignment rules are given in edges in Interface, Alignment.

Merge
~~~~~

Each partition assembles a row's two beats into its output register, which holds for the two cycles of the row. The merge at the centre fills the three fabric slots from positions 0 to 2 in the first cycle and 3 to 5 in the second. Each slot has a ``NUM_MODULES``:1 select, computed one cycle ahead by a top register from the row index, the receive mask and the aligner's flag that keeps or drops the row (Protocol rules, P6). Idle positions and markers leave their slot's valid low, and a dropped row selects no module, so its slots stay empty. The path from the partition's output register through the select to the fabric output register is one cycle and has no timing exception.

Masks and module changes
------------------------

Each direction's mask belongs to its transmitter and travels in its markers. A receiver applies the mask in use of each marker from the next row on. A transmitter combines its own mask register with the far end's own mask register, which the far end carries in beat 1 of each marker. The combined mask is sampled at a fixed slot late in each marker period and sent in the next marker (Interface, Masks). Marking a module out on either die therefore removes it from both directions. The module returns once both ends' own registers hold it again, because the combination uses the two registers and not the masks in use (Design review, S1). A combined mask with fewer than ``MIN_ACTIVE`` modules is not used. From release 1.1 ``STATUS`` bit 2 shows that the last reporting sample of the combined mask was refused, and bit 3 that the core's copy of ``TX_MASK`` alone held fewer than ``MIN_ACTIVE`` modules at that sample, so that software can tell its own fault from the far die's (Interface, Masks). Release 1.1 made the change as a functional ECO on the routed top, and release 1.2 has it in the RTL (Functional ECO).

Because a row's mask is fixed by its slot when the row is opened, no row striped under the old mask leaves after the marker that changes it, and no credit stop is needed.

Markers go out on every module, active or not, and marker detection and skew-buffer writes stay clocked on a module that is out. A module added by a marker therefore has its buffer in step when it joins. If its marker landed in time for the reads of that row and carries the sequence number expected, it joins at that marker in step with the others and nothing is lost or delayed. Otherwise the reads of all modules pause before that marker and restart together once every module of the new mask has detected it. A pause that a missed or damaged marker keeps from completing ends in a realignment. The rules and their limits are in Interface, Alignment.

Resets
------

Each of ``rst_n`` and ``ring_rst_n`` is synchronized once at the top by ``sru_reset_sync`` and then reaches each partition and the rest of the top through pipelines of equal depth, so that all of them leave reset in the same cycle. The last register of each pipeline sits beside its partition. In test mode the reset synchronizers are bypassed and the resets come straight from the ports. All resets in the logic are synchronous, because the kit's scan flip-flops have no reset. The release delays are in Interface, Resets.

Each clock domain can be reset alone. A core reset empties both paths, drops the alignment, clears the counters and the core's copy of the configuration, and keeps the ring's registers. After it the transmitter sends the quiet slots of P2 and then markers and idle rows only. ``fab_tx_ready`` stays low until the core's copy of ``TX_MASK`` has loaded again, a far marker has arrived, a marker that carries the combined mask has gone out, and a far marker that arrives while this die's receive path is aligned reports the far receiver aligned. No data row is therefore sent under a mask that is not yet known or to a far receiver that reports itself unaligned, and a marker sent before a reset cannot land after the first one sent after it on a module from which the far receiver takes its receive state (Protocol rules, P1 and P2). A ring reset returns the ring's registers to their reset values and leaves the core running. A mask change that it causes is sampled and takes effect like any other. The full rules are in Interface, Resets.

Control ring
------------

The ring is a 48-bit bus on ``ring_clk``. A frame enters at ``ring_in_*`` on the west edge of the strip, passes the top's node and then the partitions from module 0 to the last, west to east through the channels, and leaves at ``ring_out_*`` on the east edge. Each node passes a frame on in one ring cycle. A frame carries a node count that each node decrements, and a node serves a frame whose count has reached zero. No node number is wired into a partition, so one partition netlist serves every position.

Configuration crosses into the core through a request and acknowledge handshake whose data is held stable, and counters cross back as snapshots in the same way. The data changes only as a new request rises. A reset of the sending side withdraws the request but keeps the data, and its next word waits until three cycles of the receiving clock have passed (``SNAPSHOT_SETTLE_CYCLES`` = 32 ``clk`` cycles for the snapshots, 2 ``ring_clk`` cycles for ``TX_MASK``), so the data is stable whenever the receiving side can still take it. In reset the receiving side acknowledges without taking the data, so that its acknowledge falls only once it has seen the request fall. The top holds ``TX_MASK`` and the alignment status. Each partition counts CRC errors, markers and missed markers. The frame format and register map are in Interface, Control ring.

Test and clock gating
---------------------

Every flip-flop is on a scan chain except the stages of the synchronizers and the reset synchronizers. Each chain holds flip-flops of one clock domain. In ``shift`` the tester drives ``clk`` and ``ring_clk`` at 100 MHz, asynchronous to each other. The partition has five chains, and the top links them in series through all partitions into five of its ten chains. The chain assignment and the scan ports are in Integration notes, Scan.

Clock gates sit behind ``sru_clock_gate`` at both levels, with the test enable from ``scan_en``. They gate the staging and output registers, the top's dispatch and merge registers, and the datapath of a module that is out. On a module that is out, the PHY output register, the marker detection and the skew-buffer writes stay clocked, since markers go out on all modules and an added module must be in step.

Memories
--------

Each partition holds four ``fakeregfile_128x64`` macros (one read and one write port, 128 words of 64 bits), 32 in all at eight modules. Two form the transmit FIFO and two the skew buffer. ``sru_sram_128x64`` joins a pair into 128 words of 128 bits, so each memory holds 64 flits or 128 beats. The kit ships no usable model of the macro, so the project models it behind the wrapper. A read of the word written on the same edge returns the old contents.

The macro's Liberty is a typical view only. Its timing gets the 10% derate and all figures that rest on it are estimates. Its clock-to-output is 218 ps and its setup 50 ps in that view, or about 240 and 55 ps with the derate (estimates), so an SRAM read leaves about 670 ps of the cycle for the logic after it. Its power is taken as 2 mW a macro (estimate).

Floorplan
---------

Partition
~~~~~~~~~

The partition is a rectangle twice as tall as it is wide, sized for about 54% utilization at the start of placement. Utilization counts the standard cells and the macros against the core area, as the flow does:

::

   A_core = (A_cells + 4 * A_sram) / 0.54
   W      = sqrt(A_core / 2)
   H      = 2 * W

``A_sram`` is 8.36 um by 33.6 um, or 280.9 um2, from the macro's abstract. ``A_cells`` is the standard-cell area of the partition's synthesis. The die width is rounded to a multiple of 0.54 um and the core keeps a margin of 1.08 um all round, so that both the site width and the row height divide the core. The first synthesis, with a staging depth of 12, gave a die of 57.24 by 114.48 um (Runs, First synthesis of the partition). After the staging depth fell to 4, the 8,475-cell netlist gave the partition's present die of 50.76 by 101.52 um at 53.5% start utilization (Runs, Sign-off of the partition). Its core is 48.6 by 99.36 um. The RTL of release 1.3 starts at 54.8% in the same die.

Data enters at the north and leaves at the south, so the logic runs in three bands:

=======  ======================================================================
band     contents
=======  ======================================================================
north    staging and CRC, receive output register, start register
middle   the four SRAMs and a logic column between them
south    scrambler, PHY output register, PHY input register, marker detect, descrambler, CRC check
=======  ======================================================================

The transmit pair is stacked against the west edge of the core and mirrored about its vertical axis (``MY``), so that its pins, which lie on the macro's west side in ``R0``, face east. The receive pair is stacked against the east edge in ``R0`` with its pins facing west. Each pair is centred on the core's height. Two stacked macros are 67.2 um tall, which leaves 16.08 um each for the north and south bands, and the logic column between the pairs is 31.88 um wide.

The partition routes M1 to M6 and its supply pins are on M6. The macros' blockages end at M4, so M5 carries the north-to-south buses over them and M3 and M5 carry them in the logic column. At most about 700 signals run through the middle band: the bypass beat, the FIFO write and read words, the skew buffer's write and read words (128 bits each), the row command and the marker report.

Pins are placed by edge and grouped by data flow:

=======  ==========================================================================  =======
edge     pins                                                                        layer
=======  ==========================================================================  =======
north    ``tx_in_*`` and ``tx_row_*`` over the west half, ``rx_out_*`` and           M3, M5
         ``rx_align_*`` over the east half, ``clk``, ``rst_n`` and test ports at
         the middle
south    ``phy_tx_*`` under the west half, ``phy_rx_*`` under the east half          M3, M5
west     ``ring_clk``, ``ring_rst_n``, ``ring_in_*``                                 M4
east     ``ring_out_*``, at the same height as ``ring_in_*``                         M4
=======  ==========================================================================  =======

Each half of the north edge carries about 270 pins. At one pin every two M5 tracks (0.096 um) a half would need 26 um of its 25.4 um, so the pins share M3 and M5. Because the instances are unmirrored and the ring pins face each other at one height, the ring hop between neighbours runs straight across the channel on M4.

Top
~~~

The partitions stand unmirrored in one row along the top's south edge. The top's PHY ports lie straight below each partition's PHY pins, where the PHYs abut. Each PHY port has a buffer of the top's own, placed in the band of rows between the south edge and the partition row, straight between the port and its pin. Plain channels of width ``c`` separate the partitions, and margins of width ``m`` lie at the west and east ends for the ring's entry and exit. The channels hold no cells and no rows. They carry the ring hops, and ``ring_clk`` and ``ring_rst_n`` down to each partition's west pins. The scan hops run from one partition's north edge to the next along the bottom of the strip.

Partition origins lie on a 1.728 um grid in x and an 8.64 um grid in y, the least common multiples of the site width and the track pitches of M2 to M7, so every partition pin falls on a track of the top. The partition pitch is therefore 55.296 um, which gives ``c`` = 4.536 um, below the requirement's ceiling of 12 um, and ``m`` is 3.456 um. The channels add ``(N-1) c / 2`` to the half-row wire of the end partitions, or 15.9 um at eight modules. The top's size is:

::

   width  = N * W + (N - 1) * c + 2 * m
   height = 8.64 + H + 2.16 + H_strip + 1.08

The partition row starts at 8.64 um, the first point of its grid above the core margin. The band below it keeps its rows up to 1.08 um below the partitions, 24 rows in all, for the 2,064 PHY port buffers and the hold padding on their nets. The strip starts 2.16 um above the partitions, which keeps its lowest rails within reach of the grid's via stacks, and the core margin above it is 1.08 um (Runs, Floorplan, grid and IR drop of the top). The floorplan run was made at six modules, on the partition's own abstract, and gave a die of 334.152 by 197.640 um. At eight modules the die is 444.744 by 197.640 um (Runs, Clock tree, routing and ECO of the top).

The strip above the row is full width, with 312 rows. Its height is set by horizontal wiring, not by cell area. About 1,536 signals cross the strip's middle, the three 256-bit input slots on their way to every partition and the merge's two halves on their way to the centre. M2 is left to the cells' pins and local wiring. M4 and M6, the other horizontal layers up to M7, give these tracks:

=======  ==============  ===============
layer    pitch (um)      tracks per um
=======  ==============  ===============
M4       0.048           20.8
M6       0.064           15.6
total                    36.5
=======  ==============  ===============

Half of these tracks are given to the crossing buses, and the rest to local wiring, the grid's via stacks and the global router's reserve. The strip then needs ``1,536 / (36.5 x 0.5)``, or 84.2 um, which is 312 rows of 0.27 um (84.24 um). The top's logic fills less than a tenth of that area, so cell area does not bind. At eight modules each merge half carries the outputs of four partitions instead of three, which adds about 240 signals at the middle cut. At the same share the strip would need about 97 um, an estimate that the floorplan run at eight modules must confirm by its global route.

The fabric port lies in the middle of the north edge, with the fabric input and output registers, the row scheduler, the merge selects and the aligner below it. ``clk`` is beside the fabric port. ``ring_clk``, ``ring_rst_n`` and ``ring_in_*`` are on the west edge of the strip and ``ring_out_*`` on its east edge. ``rst_n`` and the test ports are on the north edge beside ``clk``.

Cross-boundary paths
~~~~~~~~~~~~~~~~~~~~

The paths that set the floorplan each cross up to half the row in one cycle: the dispatch, the row command, the marker report, the read start and the merge. The end partitions see the longest wire, and the partition's port budgets are set for them, so that one constraint set holds in every position.

At eight modules, from the fabric registers to the far corner of an end partition's pin group is about 220 um across and 80 um down, or about 300 um (estimate from the size formula). A repeated wire on M4 takes about 60 ps per 100 um at the slow corner, and one on M6 about 48 ps, estimated from the kit's layer resistance and capacitance and the slow-corner Liberty of ``BUFx6f_ASAP7_75t_L`` with a repeater every 110 to 150 um. The half-row wire therefore takes about 180 ps before derates (estimate). The marker report also crosses the partition itself, from the detect register in the south band to the north pins, about 100 um more.

The budgets give each path a share of the cycle less the 30 ps setup uncertainty (911 ps). A budget counts from the mean clock arrival at the partition's registers, so the partition's clock insertion delay is not part of it. The first set was derived from the floorplan before layout and names ports by their interface group, so a port added to a group takes the group's budget. The second set is derived from flat timing of the routed top, and the partition's sign-off includes it. Both are kept, in ``signoff/budgets/sru_module_v1.toml`` and ``sru_module_v2.toml``, and the partition's constraints of each set are generated from them.

The second set follows one rule for every port in both modes. At each pin of each of the eight instances, the outside delay is the port delay under which the partition alone would show the slack that flat timing shows at that pin, that is the delay of the partition's constraints plus the partition's own slack at the port less flat timing's slack at the pin. Setup is taken at the slow corner and hold at the fast one. A port's upper bound is its largest outside delay over its bits and the eight instances plus 30 ps, and its lower bound its smallest less 30 ps, both rounded outwards to 5 ps. The margin is the bar of the clock balance check, by which a layout that passes that check may still move a partition's registers against the strip's registers that launch and capture these paths. Bits of one bus on different clocks, as in the scan ports, are taken apart. A port that flat timing has not seen, such as one added to the partition since, takes its group's budget in the first set, whose entries the second set's file carries after its own. A port with no timed path in flat timing keeps the first set's budget too. These are ``scan_en`` and ``test_mode`` in both modes, and in ``shift`` also ``tx_in_flit`` and ``rx_out_*``, which reach only the data inputs of scan flip-flops, whose scan inputs the held scan enable selects there.

The second set was derived once from flat timing of the layouts built from the RTL of the protocol rules, the partition's fifth sign-off run and the top's eighth (Runs, Port budgets of the partition). The function mode's budgets of the two sets, with the latest outside delay that those runs measured, are:

======================  ======  ============  ============  ==============  =========================================================
port group              dir     first (ps)    second (ps)   measured (ps)   outside path at the latest pin
======================  ======  ============  ============  ==============  =========================================================
``tx_in_flit``          in      0 to 560      50 to 630     597, m7         dispatch select register, slot select and repeaters, 7 cells
``tx_in_valid``         in      0 to 560      40 to 435     405, m6         dispatch register and 3 cells to the staging clock gate
``tx_row_kind``         in      0 to 400      20 to 490     459, m7         row scheduler register and 6 cells
other ``tx_row_*``      in      0 to 400      0 to 320      285, m2         row scheduler register and one or two buffers
``rx_align_run``        in      0 to 300      45 to 470     437, m2         distribution register and one buffer on the half-row wire
``rst_n``               in      0 to 350      20 to 270     236, m1         reset pipeline register and an inverter
``rx_out_*``            out     0 to 560      5 to 680      650, m2         6 to 8 cells through the merge select to its register
``rx_align_*``          out     0 to 560      -5 to 745     711, m2         aligner's checks, up to 20 cells, to its register
``phy_rx_*``            in      0 to 330      -40 to 440    406, m6         top's PHY port with its 330 ps, port buffer
``phy_tx_*``            out     0 to 330      -30 to 485    454, m5         3 or 4 cells, top's PHY port with its 330 ps
``ring_in_*``           in      0 to 2,500    25 to 325     294, m5         neighbouring node's register across the channel
``ring_rst_n``          in      0 to 2,500    15 to 320     285, m4         ring reset pipeline register
``ring_out_*``          out     0 to 2,500    -25 to 2,665  2,631, m7       top's ring port with its 2,500 ps, for the last partition
``scan_in[3:0]``        in      0 to 400      -20 to 345    311, m0         top's scan ports with their 200 ps, for partition 0
``scan_out[3:0]``       out     0 to 400      0 to 370      336, m3         next partition's first scan flip-flop
``scan_*[4]``           both    0 to 2,500    -15 to 2,145  2,112, m0       top's ring scan ports with their 2,000 ps
======================  ======  ============  ============  ==============  =========================================================

``mN`` names partition ``N``, and a range over a group spans the bounds of its ports. Every group moved against the first set. The strip's registers at the ends of the half-row paths (the dispatch, the row scheduler, the aligner's distribution and the merge) are clocked 60 to 100 ps after the partitions' registers at the slow corner, for example 514.8 ps at the dispatch's select register against 413.8 ps at the staging register of partition 7 that it feeds. The top's tree balances each partition against the mean of all the strip's registers, and these registers lie late in that spread. The inputs from the strip therefore arrive that much later than the floorplan assumed, and most of all ``tx_in_flit``, ``tx_row_kind`` and ``rx_align_run``, whose launch registers drive the end partitions through a slot select or a single buffer. The outputs to the strip gain the same time at their capture registers, but the logic behind the wire outweighs it. The merge select takes 6 to 8 cells, and the aligner's marker path takes up to 20 cells since the protocol rules added its sequence and window checks (Protocol rules, P3 and P4), so ``rx_align_*`` rose by 60 ps over the set derived before the rules. The ports that meet the top's own ports (the PHY, the last ring output and the scan ends) take the top's budget there together with the top's port buffer and wire, so they rose above the first set, which had given them the top's budget alone. Ports between neighbouring partitions and from registers beside them fell to what their short hops take, most of all on the ring. The lower bounds lie between -40 ps at the PHY inputs, whose earliest data reaches partition 4 9.5 ps before the mean clock arrival, and +65 ps. In ``shift`` the ports that meet the top's own ports take 4,105 to 4,165 ps against the top's 4,000, and the others the function mode's figures within 5 ps. The other moves against the set derived before the rules, such as ``tx_row_start`` falling by 85 ps and ``phy_tx_*`` rising by 60 ps, follow from the rebuilt top's placement and tree and were not traced path by path.
The bound of a bus follows its worst bit in its worst instance, so a bit whose inside path is longer than that bit's can lose slack. Against this set the partition's fifth layout read +22.1 ps of setup and +8.9 ps of hold alone, and its sixth sign-off run was closed against it.

The top's layout must then hold its side of every port to the set. Timed through the partition's real views, its repair sees the whole path and lets the strip's side grow into whatever slack the partition keeps: a rebuild of the top on those views took up to 50 ps past the budgets in seven port groups (``tx_row_own[7]`` of partition 7 with 329.3 ps outside against 280 ps), while flat timing passed. The top's layout flow therefore reads budget views of the partition, written from the real views by ``scripts/port_budgets.py views``. At each pin on ``clk`` the view moves the pin's timing by the partition's own slack there in the function mode, as the partition's constraints time it: an input's setup check in the slow view and its hold check in the fast view rise by the setup and the hold slack, an output's late clock-to-output delay in the slow view rises by the setup slack, and its early delay in the fast view falls by the hold slack. A negative slack moves nothing, so the real check still binds where it is the tighter. The top's slack at a pin in its own timing is then flat timing's slack less the partition's own, which is the slack against the budget by the rule above. Two kinds of link are held differently. A scan output drives the same chain's scan input of the next partition, and each of the two pins' budgets asks only that the link keep the larger of the two ends' slack, so the output moves by that larger slack and the input does not move. The ring's ports stay as they are: its paths between neighbouring partitions and the strip's ring stops keep most of the ring clock's 5 ns. The top's synthesis, its sign-off and the project's checks read the real views, and the budget views are built from the partition's sign-off netlist and parasitics, which the budget check reads too. On the ring and the scan links between neighbouring partitions each end's budget takes the other end's measured delay, so the two budgets of one link add up to less than the period, and the link is held by the top's timing and flat timing as well as by the budgets at its pins. The slack at every pin of every instance under both sets is in Runs, Port budgets of the partition.

Clocks
------

``clk`` enters at the middle of the top's north edge. The top's tree drives the strip's registers and each partition's ``clk`` pin, which lies at the middle of the partition's north edge. All instances have the same netlist and layout, so the partition's insertion delay, from its pin to its registers, is the same in each position. In the partition's sign-off the clock reaches its registers about 160 ps after the pin at the slow corner, with the port's driving cell (Runs, Clock balance at the slow corner). The tree builder meets each partition's pin by the latest insertion delay of the partition's view, which leaves the partition's registers ahead of the strip's. Each ``clk`` pin therefore gets a leaf buffer of its own, and the tree stage then adds copies of that leaf in front of the pin for as long as they bring the partition's registers nearer the mean of the strip's, so that the budgets above hold in every position. The partition's registers are taken at their mean arrival, which the partition writes beside each corner's view, since the view's clock tree paths give only its earliest and latest sink. The power recovery after the top's timing ECO leaves the clock tree's cells in the flavours on which the tree stage balanced them. The clock balance check takes a partition's registers as balanced within 30 ps of the strip's mean at both corners.

Inside the partition, the SRAM clock pins are balanced with the registers that feed them, rather than placed on a separate macro tree, because the macros' inputs need 50 ps of hold in their typical view (estimate). Each is driven by a copy of its nearest leaf buffer, which the tree stage moves to the registers' mean arrival on wires estimated from the extraction rules, as at every stage of both levels, so that the routed layout keeps the balance. The port registers are kept near the mean clock arrival of the partition, since the budgets count from it.

``ring_clk`` has its own small tree, from the west edge to the top's ring node and to each partition's west ``ring_clk`` pin. Its taps to the partitions are balanced, so that the hop from one partition's ring output register to the next partition's input holds in each position. In ``shift`` both trees carry the 100 MHz shift clocks.

Power
-----

Supply enters through bumps on a 40 um checkerboard of VDD and VSS over the whole die, so each rail has one bump per 3,200 um2. Each bump is modelled as a 16 um feed on M9. The top's mesh on M8 and M9 reaches the partitions' M6 pins and the strip's grid through M7 straps. There is one supply domain.

The static IR drop is limited to 2.5% of the supply per rail. A partition draws its current through the top's mesh, so the two drops add, and the limit is shared out as 2.0% for the top and 0.5% for a partition. The split follows the first review's estimate (Design review, R10), which found most of the drop in the top's thin M9 and little inside a block. The top's drop is checked with the real bump sources on the floorplan's grid before placement, and the floorplan run placed 16 bumps of each rail over the six-module die. That check loads the grid with a planning density of 1.8 W/mm2 until the partitions' and the top's own power replace it. The partition's sign-off takes 2 mW per SRAM macro (estimate) and the logic power from the workload run's activity. The results of both checks are in Design review, R10.

Functional ECO
--------------

Release 1.1 added ``STATUS`` bits 2 and 3 (Interface, Masks) as a functional ECO on the routed top of release 1.0, with the 1.0 RTL, constraints and layout scripts left as they were. The changed RTL was synthesized by the released script, and the fan-in cones of the changed registers, two new registers in the mask control and bits 2 and 3 of the snapshot's source register, 49 cells in all, were built into the routed database beside the logic that they join, with every existing cell locked and the touched nets routed again. Its own sign-off configuration kept the released layout frozen. The patches, scripts and configuration of that ECO are those of commit e333632, which builds release 1.1.

Release 1.2 takes the same RTL change into ``rtl/`` and lays the top out again from it, so that the two new registers join the scan chains and the old logic of the two snapshot bits goes. The partition is the same as in releases 1.0 and 1.1.

Derived figures
---------------

Throughput
~~~~~~~~~~

Six modules carry 6 x 128 = 768 bits per cycle, which equals the fabric's three 256-bit slots. One slot in 1,025 is a marker, so the data rate is 768 x 1024 / 1025 = 767.25 bits per cycle each way (767.2507 before rounding), and that is the throughput target. At eight modules a row still has six positions, so six of the eight modules carry each row, the data rate is the same and the link runs faster than the fabric. With five active modules the rate falls to 640 x 1024 / 1025, or about 639.4 bits per cycle.

Latency
~~~~~~~

A lone transmit flit passes five register stages, from the fabric input register to beat 1 in the PHY output register (Interface, Rows and slots), which sets its latency in the favourable slot phase. Slots start on every second edge, so the slot phase adds up to one cycle, and a marker in the first free slot adds one slot of two cycles. The worst case, behind a marker in the unfavourable phase, equals the requirement's limit of 8 cycles. The transmit path has no spare stage, and any stage added to it breaks the target.

On the receive side, the last module's beats pass the PHY input register, the descrambler, the skew-buffer write and read, and the output register before the merge (Interface, Alignment). The merge sends positions 3 to 5 one cycle after positions 0 to 2, so the worst case is one cycle below the requirement's limit of 9.

Skew
~~~~

The earliest module's marker beat must still be in its skew buffer when the reads start. With skew ``S`` cycles between the earliest and the last module, the earliest module writes its marker beat ``S`` cycles before the last module does. The last module's beat is written 2 cycles before the read of the marker row, so by that read the earliest buffer has taken ``S + 3`` beats, the one written at the read edge included. The buffer holds 128 beats, so the skew may reach 128 - 3 = 125 cycles without relying on the macro returning the old word when a read and a write meet at one address. The aligner's window and spans in Interface, Alignment keep the modules of a receive mask within that skew. A start and a restart from a pause keep 5 beats of margin, since the detects of both lie within the window of 120 cycles, and a join keeps one. The overrun check stops the reads before a marker beyond the buffer is read.

Credit loop
~~~~~~~~~~~

A credit returned in one cycle comes back as a flit after the fabric's reaction time and the transmit pipeline, and the flit's credit returns when its row is released. The pool must cover that loop at three flits a cycle, together with the rows that wait behind a marker slot. The loop grows with the fabric's reaction time, so no fixed pool sustains full rate for all fabrics, and ``R_MAX`` is part of the interface. A slower fabric loses throughput, never data. The pool and the staging depth are derived in Credit pool and staging.

Module count
------------

``NUM_MODULES`` was set once from the first synthesis, to the value from 6 to 8 whose total came nearest the planned 130,000 cells. That synthesis gave 11,315 cells a partition and 12,239 of the top's own, so six modules came to about 80,000 cells and eight to about 103,000, and ``NUM_MODULES`` is 8. The planned figures, 19,000 cells a partition and 16,000 of the top's own, were estimates made before any synthesis and are not used.

The final counts of the release run of commit 8db3b64, as the sign-off command gives them, meet the plan's figure as placed:

===========================  ===========  ===========================================================
count                        cells        run
===========================  ===========  ===========================================================
partition, synthesis         8,525        release run, partition sign-off
partition, placed            11,661       release run, partition sign-off
top's own, synthesis         15,614       release run, top sign-off
top's own, placed            36,470       release run, top sign-off, clock tree, repair and taps included
all levels, synthesis        83,704       release run, top sign-off (``levels``)
all levels, placed           129,758      eight partitions and the top's own, placed
===========================  ===========  ===========================================================

No cell was added to reach the count. The functional ECO of release 1.1 adds 49 cells to the top's own (Functional ECO). The RTL of release 1.3, with the staging's second read port, synthesizes to 8,833 cells a partition and 15,601 of the top's own, and the layout of release 1.4 places 11,577 and 31,314 by the SLVT check's count, 123,930 in all (Runs, Release run).

Targets
-------

======================  ==================================================================
item                    target
======================  ==================================================================
setup                   0.941 ns at SS 0.63 V 100 C, 30 ps uncertainty, 5% derate, SRAMs 10%
hold                    8 ps uncertainty at the fast corner, partition repaired to 6 ps more
SLVT                    at most 35% of cells at each level
static IR drop          2.0% top, 0.5% partition, per rail
cells                   about 130,000 in all as placed (plan), within the specification's limits per level
throughput              767.25 bits per cycle each way
transmit latency        at most 8 cycles
receive latency         at most 9 cycles
======================  ==================================================================

Hold inside a block reads 4 to 6 ps worse in flat timing than in the block alone (Design review, R11), so the partition is repaired to 6 ps beyond the hold uncertainty. The latency and throughput figures are measured as Interface defines them. The targets that sign-off checks are the specification's locked limits for ``sru_top`` and ``sru_module``. The project's scripts measure the rest.

Verification
------------

A Python reference model follows this specification and Interface, and derives the credit pool and the staging depth (Credit pool and staging). The testbench is written from the specification on its own and does not call the model. Two Murphi models check the ordering protocol ahead of the RTL of the row scheduler and aligner. The first covers rows, markers, mask changes and credits with skewed modules, and the second covers the alignment loop cycle by cycle. What they check, what they leave out and what they found is recorded in Protocol model.

The self-checking top-level testbench drives the fabric and PHY ports of ``sru_top`` and its ring. Its PHY model gives every module a skew of its own in each direction and damages chosen beats. Behind the PHY model stands either the design's own transmit port, looped back, or a far end, which is a second die that the testbench models from Interface with its own fabric, transmitter, receiver, core reset and ``TX_MASK`` register. The far end is a model rather than a second ``sru_top``, because sign-off accepts only a bench in which the design stands once. The testbench checks every flit on ``fab_rx`` against the order in which the sending fabric accepted it, with the losses that Protocol model (Message model) allows after a core reset, and every flit that the far end loses against the same rule. It also checks every row and marker on ``phy_tx`` against Interface, Transmit, with the quiet slots after a core reset and marker bit 160, and it checks the credits, ``fab_tx_ready`` by the rules of Interface, Resets, ``STATUS`` and the counters.

The twelve runs are ``workload``, ``latency``, ``mask`` at full and at light load, ``five``, ``errors``, ``skew``, ``core_reset``, ``far_reset``, ``ring_reset``, ``ring`` and ``dead_lane``. ``mask``, ``core_reset``, ``far_reset`` and ``ring_reset`` use the far end, and the others the loopback, which also tests the receive path on the rows that the design's own transmitter forms. The ``workload`` run measures throughput over whole marker periods and gives the activity for power. It also gives the aligner's start, in cycles from the last module's marker detect to ``rx_align_run``, for every flit that comes back. The bench may not probe the partition pins, so it takes the start from the fabric port by the stages of Interface, Alignment: a flit in position 0 to 2 of row ``r`` is on ``fab_rx`` in cycle ``P+d+2r+7``, where the last module's marker beat 0 is on its PHY input in cycle ``P`` and the start comes ``d`` cycles after the detect. Only the ``latency`` run, without contention, reports the latency figures. Flat timing with extracted parasitics across both levels checks one partition netlist in all positions. Protocol model, Testbench runs and Design review list which run covers each finding.

The ``ring`` run also reads every partition's ``MARKERS`` while a core reset lasts, which must return the snapshot taken before the reset, and then resets the core through the pins with ``test_mode`` high, where the core leaves reset 2 edges after ``rst_n`` is sampled high. It ends with core resets of 2 to 7 edges at three phases of the ring clock, across which it reads ``STATUS`` in every other ring cycle and a partition's ``MARKERS`` in the cycles between. A read served before the core leaves reset must return the value from before the reset, and one served 64 ``ring_clk`` cycles or more after it a value from after it (Interface, Partition registers). The ``five`` run begins on modules 0 to 4 with full bursts from ready's rise, by a fabric that reacts in 0 cycles, in 1 cycle and in a time drawn per credit from 0 to ``R_MAX``, each from a core reset of its own and each at the link rate over the second marker period. It ends with 64 marker periods in which the modules outside its mask land each marker one cycle after its predicted place, so that their ``MARKERS_MISSED`` reaches bit 6.

Sign-off's mutant check draws its mutants at both levels, and the partition's mutants are simulated inside the top. The mutants below change nothing that a port of the top can show, so no run can catch them. This rests on a reading of the RTL, not on a proof.

======================================  ==============  ======================================================================
mutant                                  level           why no top port shows it
======================================  ==============  ======================================================================
transmit FIFO read enable held high     partition, top  ``!fifo_empty`` or ``move_done`` stuck at 1 adds reads while the FIFO
                                                        is empty, and the framer takes ``fifo_word`` only with
                                                        ``read_advance`` or in the cycle after it, which both need a flit in
                                                        the FIFO
framer's marker fields always loaded    partition       with ``row_start || !rst_n`` stuck at 1, or ``!rst_n`` inverted, the
                                                        fields still hold the same values when a marker goes out, because
                                                        the row scheduler changes ``tx_row_mask``, ``tx_row_own``,
                                                        ``tx_row_seq`` and ``tx_row_aligned`` only at an edge that also
                                                        raises ``tx_row_start``, or in a reset that the partition shares,
                                                        and the first marker after a reset follows 64 quiet slots
``align_far_aligned`` not reset         partition       the top takes ``rx_align_far_aligned`` only with
                                                        ``rx_align_own_valid``, which is reset and loads at the same edge
skew buffer output not cleared          partition       with ``row_loaded`` stuck at 1 the output register holds its last
                                                        row, but the merge selects a module only in the two cycles after it
                                                        loads a row and stops at the same edge as the reads
row scheduler ``new_row_plus`` bit 2    top             bit 2 of ``offset + 1 - count`` is never set, because the offset has
                                                        3 bits and the count is never below ``MIN_ACTIVE`` = 5, which the
                                                        mask control enforces
======================================  ==============  ======================================================================

Protocol rules
--------------

The protocol models found six rules that the first version of this specification left out (Protocol model, Findings and rules). All six are now stated in Interface and implemented in the RTL. Each stands in Design review as P1 to P6 with the model case that removes it and fails. A review of the changed specification and interface then found cases that the rules as first written got wrong or left unstated, which stand in Design review as Q1 to Q13, and the rules below include its fixes. Bit 160 and the sequence number come from a marker's beat 1, which only the partition sees, so the rules that need them added partition ports and a new partition netlist.

Receive state in the marker (P1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: bit 160 of a marker is set while the sender's receive path is aligned. ``fab_tx_ready`` falls when a far marker's beat 1 passes its checks on a module of the receive mask with bit 160 clear, and whenever this die's receive path is not aligned. It rises again when such a beat 1 arrives with the bit set while this receive path is aligned, once the reset conditions are met. The rule is implemented, and its cycles are in Interface, Resets.

Without the rule, a core reset of the far die during traffic goes unnoticed here. The far die's first marker after the reset reaches this die, which keeps sending, and the far receiver, which has not aligned again, drops every flit, so up to a marker period of flits is lost without notice (message model case ``model_messages_far_reset_loss``). With the rule, ready falls when that first marker arrives. The flits accepted before then are still lost, as the message model allows.

The rule as first built took bit 160 from every module. A module outside the mask can lag by most of a marker period, and its copy of a marker sent before a short far reset then raised ready again while the far end was unaligned (Design review, Q1). A far reset longer than a marker period sent no marker at all and left ready high (Q4). The state is therefore taken only from the modules of the receive mask, whose skew the quiet slots of P2 cover, and it is clear while this receive path is not aligned, which it stops being when the far markers stop. The far marker on which this die aligns arrives before the alignment is confirmed, so the state can be set only by the next one.

The row scheduler loads the aligner's receive state into a register with every marker command and sends it to the partitions as ``tx_row_aligned``, and the framer puts it into bit 160. The deframer registers bit 160 of every beat 1 that passes its checks and reports it on ``rx_align_far_aligned`` with ``rx_align_own_valid``. The mask control keeps the far receive state in a register, which the reports of modules in the receive mask set or clear and which is clear while the receive path is not aligned. Ready is that register ANDed with the reset conditions. The register takes the reports at the top before they reach ready, so the credit logic sees no path from a partition. When ready falls, the fabric's credits lapse, so the credit count keeps the flits accepted and not yet released in a counter of their own and drops back to it.

The partition gains the input ``tx_row_aligned`` and the output ``rx_align_far_aligned``, and with the outputs for P4 and P5 (``rx_align_seq``, ``rx_align_missed``) it needs a new netlist. The partition adds 19 flip-flops for the four ports. The top adds one flip-flop per partition for ``tx_row_aligned``, two flags and an 8-bit count in the mask control and the row scheduler. In operation, a far realignment that spans one of the far end's marker commands holds ready low from the arrival of that marker until the next one, about a marker period, and for a period more when the next marker's beat 1 fails its checks on every module of the receive mask. A realignment of this die's receive path holds ready low from the stop until the far marker after the one on which the path aligns again, one to two marker periods.

Quiet slots after a core reset (P2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: after a core reset the transmitter sends idle rows for 64 quiet slots before its first marker. The rule is implemented, and its cycles are in Interface, Rows and slots and Interface, Resets.

With P1 in place, a far reset shorter than the skew could otherwise raise ready too early. The far die's first marker after the reset lands on an early module while its last marker before the reset is still on its way to a late one, and that older marker, which reports the far receiver aligned, raises ready before the far end has aligned (message model case ``model_messages_short_reset``). The quiet slots are longer than the skew between the modules of one receive mask, so every older marker has landed on those modules before the first new one. A module outside the mask can be later, and P1 takes no receive state from it.

The rule replaces the fix of review finding R14, which made the first row after a reset a marker so that the far receiver need not wait a whole marker period to align. The first row after a reset is now the first quiet slot, and the marker follows them. R14's aim still holds, with the far receiver able to align 128 cycles later than under that fix.

The row scheduler leaves reset at the marker slot of period 0 and holds its slot count there for 63 slots, in which it commands idle rows. The partitions send slot 0 from their reset state, which is now an idle row. The scheduler then commands the first marker, with sequence number 0, and runs as before. The rule costs a 6-bit count and a flag in the row scheduler and a new reset state of the framer, but no partition port. After every core reset the far receiver's first alignment comes 128 cycles later, and with it the first rise of ready at both ends.

Age of a marker detect (P3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: the aligner counts a module's detect for the next marker only within a span that ends shortly before the reads reach that marker and is shorter than the buffer depth. The rule is implemented, and its span is in Interface, Markers while running.

Without the rule, the alignment model found two faults (case ``model_alignment_stale_detect``). A module outside the mask whose marker landed after the aligner had decided on that marker still had its detect recorded at the next marker, joined in step from the wrong marker and read beats not yet written. And a marker damaged on every module of the mask was replaced by the detects of the period before, so a period was merged under the old mask. The RTL before the rule counted every detect from the second half of the period, up to about half a marker period before the reads reached the marker. An added module whose marker landed more than a buffer depth before the reads reached it then joined in step from a marker that its buffer had already overwritten, and its overrun report was ignored because it came while the module was outside the mask.

The aligner's read count tells how far the reads are from the next marker for every module at once, so no count per module is needed. With the span and the alignment window in place, a partition never starts from a marker that its buffer has overwritten, and its overrun check does not fire as it starts. The rule costs a new constant in an existing compare of the aligner and no partition port.

Sequence number in alignment and joins (P4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: the aligner counts only markers that carry the sequence number of the first marker of the alignment, and a joining module's marker must carry the sequence number of the marker that the others read. An alignment opens only on the detect of a module that its own marker's mask includes. The rule is implemented, and its cycles are in Interface, Alignment.

Without the rule, with one module late by most of a marker period and a marker damaged on another, the markers of two periods could fall inside one alignment window, and a merged row then held beats of two periods (alignment model case ``model_alignment_no_sequence_check``). In the design this needs about 1,930 cycles of skew, which a marked-out or faulty module can have. The rule as first built opened an alignment on the first detect of any module. A module outside the mask whose marker landed first, or whose beat 1 always failed, then set the alignment's mask and expected number and kept the receiver from ever aligning (Design review, Q2). Such a module is outside the mask that its own marker announces, so it now opens no alignment.

Each partition reports the sequence number of every beat 1 that passes its checks on ``rx_align_seq``, with ``rx_align_own_valid``. The port comes with those of P1 and P5 in the new partition netlist. The aligner delays each detect until its beat 1 has arrived, compares the sequence number in one comparator per module, and registers the results, which keeps the compares off the start path. The number expected is the first marker's, taken as the OR of the numbers of the modules of its mask that detected it in its cycle. Where those differ, one of them fails its compare. After each marker that the reads pass, the expected number goes up by one. The running modules' numbers are not compared, which leaves the limitation of Q7 (Interface, Markers while running). A start is decided on the last detect, as before, and it stands unconfirmed while the checks of the last detects come in. A failed check clears the aligner register and, at the same edge, the distribution registers, so a withdrawn start stops one cycle sooner than the aligner register alone would stop it. The receive path is reported as aligned, and marker bit 160 set, only from the confirmation on.

The rule costs 8 comparators of 16 bits, a 16-bit register with its incrementer for the expected number, 24 flip-flops that delay the detects, 8 for the results, 8 for the modules of the first marker, 8 for the modules that a marker adds and 4 for the state of the checks, in all 68 flip-flops in the aligner, a gate in front of each distribution register and a gate per module that tells whether its marker announces it. A start reaches the partitions as before, and its confirmation follows the checks of its last detects. A marker whose beat 1 fails its CRC on one module of the mask costs that alignment, which is tried again at the next marker.

Marker missed on every module (P5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: a marker that is missed on every module of the receive mask causes a realignment. The rule is implemented, and its cycles are in Interface, Markers while running.

Without the rule, when the marker that puts a module back in was damaged on every module of the mask, the receiver kept the old mask and merged a period of rows under it while the transmitter striped them over the new mask (alignment model case ``model_alignment_all_missed_kept``).

Each partition pulses ``rx_align_missed`` at a predicted marker that it did not detect, in the cycle in which the detect would have come. The aligner collects the pulses of the running modules over the span of P3 and realigns at its decision on the marker when every running module has reported it missed. The decision comes before the reads reach the marker, so the last row before the marker is dropped with the rest. The rule costs one partition output, 8 flip-flops and a compare in the aligner.

Error report during a row (P6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: the merge drops a row whose second beat is read in a cycle in which a module of the mask reports an error, and rows read after the aligner leaves its running state are dropped as lost. The rule is implemented, and its cycles are in Interface, Dropped rows.

Without the rule, a write that overran unread data was flagged with that write, so the aligner saw it in the cycle of the next read, after the spoilt beat had been read. On every realignment the partitions also read the two beats that the aligner had already issued, and the merge delivered their rows (alignment model cases ``model_alignment_error_row_kept`` and ``model_alignment_no_overrun_check``).

The aligner follows each second beat that it issues until the partitions read it, and in that cycle registers whether the row is kept. It is kept when the receive path is aligned and no module of the receive mask reports an error. The merge's select register takes that flag as one more term, so a dropped row selects no module, and its fabric valids, errors and flits stay zero. The flag is registered before the select register, so the merge path from the partition's output register to the fabric output register is unchanged, one cycle with no timing exception, and the 768-bit data path gains no gate. With P3 in place an overrun no longer reaches a partition that reads, and the rule mainly drops the rows still read after a realignment. The rule costs 3 flip-flops in the aligner and a gate in front of each of the 24 select flip-flops. The dropped rows are counted in ``LOST_ROWS`` as Interface, Dropped rows gives.
