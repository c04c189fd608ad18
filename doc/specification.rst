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
module count               ``NUM_MODULES``, 6 now, 6 to 8 allowed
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

Data and idle beats are scrambled by an additive scrambler of the x^31 type that restarts after every marker. Idle flits are all zero before scrambling. Markers are sent unscrambled. A marker's beat 0 carries a fixed pattern, the mask in use from the next row and its complement, so a receiver can detect a marker and take its mask from one beat. Beat 1 carries the sender's own mask register with its complement, a sequence number and the CRC. ``phy_tx_valid`` is high on both beats of a data flit and low on control flits, so a data flit cannot be taken for a marker. The polynomial, the scrambler's key sequence and the bit layout of the marker are given in Interface, Flit formats.

Transmit
--------

Rows and dispatch
~~~~~~~~~~~~~~~~~

A data row has one position on each of ``K = min(A, 6)`` modules, where ``A`` is the number of active modules, and a row's index is its slot's count since the last marker. The rule that maps a row's positions onto the active modules is in Interface, Rows and slots. When the top opens a row it fixes the row's slot, and with it the row's index and mask, so both ends number rows the same way at every module count.

The fabric's valid flits of one cycle fill the next positions of the open row in slot order and then open the next row. A row stays open while a later flit could still make its slot. Flits therefore never wait for later row-mates, and a marker or a burst delays rows without leaving them part empty. Unused positions of a closed row carry idle flits.

The fabric input register sits at the top's centre, below the fabric port. In the next cycle each flit is dispatched through a 3:1 slot select beside its partition into that partition's staging register. The top keeps a dispatch record of each partition's staging writes, so it knows without status from the partitions that all flits of a row have arrived before the row's command is sent.

Staging, FIFO and bypass
~~~~~~~~~~~~~~~~~~~~~~~~

The partition computes the CRC from staging and writes each flit into its FIFO as two 128-bit words in two cycles, one flit after another in arrival order. A partition can receive flits in consecutive cycles at any module count, because the last position of one row and the first of the next can fall on the same module. With five active modules a burst does so repeatedly. The staging register is therefore more than one flit deep at any count, and deep enough for the backlog that the credit pool allows with five modules.

A flit whose FIFO is empty when its row command arrives leaves from staging through the bypass. The bypass is timed so that the row command is registered at edge 3 and beat 0 reaches the PHY output register at edge 4 (Interface, Rows and slots). A flit presented in cycle ``t`` can then take a slot that starts at edge ``t+4``, which keeps the transmit latency within its limit in both slot phases (Design review, S4).

Credits
~~~~~~~

The fabric may send a flit only against a credit. After a core reset the top issues the pool of ``C0`` credits and then returns a credit for each flit that it releases. The pool covers the credit loop at full rate for a fabric that reacts within ``R_MAX`` cycles, and it is held down by the staging depth that a five-module burst needs, so the FIFO does not fill. The FIFO's depth also absorbs the marker rows. ``C0`` and the staging depth are derived from the reference model in Credit pool and staging. The values in Interface, Constants are provisional until that derivation is complete. The credit rules at the port are in Interface, Fabric transmit.

Receive
-------

Detection and skew buffer
~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition registers every beat at its PHY input and compares the marker pattern on the port bits, so a marker detect is registered with its beat. The beat is then descrambled and the CRC is checked over both halves. Every beat, data or control, is written into the skew buffer with the flit's kind and CRC result in place of the CRC field. Writing all beats keeps the buffers of all modules in step by row, so after alignment the reads run without data-dependent control.

Each partition predicts its next marker one marker period after its last and restarts its descrambler at the predicted row, even when that marker is damaged. A single missing or damaged marker is counted and the reads go on. Two missing markers in a row, a marker out of place, or a write that would overrun the unread part of a skew buffer is reported to the aligner, which stops the reads and aligns again.

Alignment
~~~~~~~~~

The aligner at the top takes the mask from the first marker to land and waits for the markers of all modules in that mask. The start then reaches every partition 3 cycles after the last marker detect, through the aligner register at the centre, a distribution register beside each partition and the partition's start register. This loop crosses the partition boundary twice in three cycles, and each crossing has a full cycle. All active partitions then read one beat per cycle from the marker's row onward. The pipeline and the realignment rules are in Interface, Alignment.

Merge
~~~~~

Each partition assembles a row's two beats into its output register, which holds for the two cycles of the row. The merge at the centre fills the three fabric slots from positions 0 to 2 in the first cycle and 3 to 5 in the second. Each slot has a ``NUM_MODULES``:1 select, computed one cycle ahead by a top register from the row index and the mask. Idle positions and markers leave their slot's valid low. The path from the partition's output register through the select to the fabric output register is one cycle and has no timing exception.

Masks and module changes
------------------------

Each direction's mask belongs to its transmitter and travels in its markers. A receiver applies the mask in use of each marker from the next row on. A transmitter combines its own mask register with the far end's own mask register, which the far end carries in beat 1 of each marker. The combined mask is sampled at a fixed slot late in each marker period and sent in the next marker (Interface, Masks). Marking a module out on either die therefore removes it from both directions. The module returns once both ends' own registers hold it again, because the combination uses the two registers and not the masks in use (Design review, S1). A combined mask with fewer than ``MIN_ACTIVE`` modules is not used.

Because a row's mask is fixed by its slot when the row is opened, no row striped under the old mask leaves after the marker that changes it, and no credit stop is needed.

Markers go out on every module, active or not, and marker detection and skew-buffer writes stay clocked on a module that is out. A module added by a marker therefore has its buffer in step when it joins. If its marker landed in time for the reads of that row, it joins at that marker in step with the others and nothing is lost or delayed. Otherwise the reads of all modules pause at that marker and restart 3 cycles after its last detect (Interface, Alignment).

Resets
------

Each of ``rst_n`` and ``ring_rst_n`` is synchronized once at the top by ``sru_reset_sync`` and then reaches each partition and the rest of the top through pipelines of equal depth, so that all of them leave reset in the same cycle. The last register of each pipeline sits beside its partition. In test mode the reset synchronizers are bypassed and the resets come straight from the ports. All resets in the logic are synchronous, because the kit's scan flip-flops have no reset. The release delays are in Interface, Resets.

Each clock domain can be reset alone. A core reset empties both paths, drops the alignment, clears the counters and the core's copy of the configuration, and keeps the ring's registers. After it the transmitter sends markers and idle rows only, and ``fab_tx_ready`` stays low until the core's copy of ``TX_MASK`` has loaded, a marker from the far end has arrived, and a marker that carries the combined mask has gone out. No data row is therefore sent under a mask that is not yet known, and the far receiver can realign within a few rows because markers go out from the first row. A ring reset returns the ring's registers to their reset values and leaves the core running. A mask change that it causes takes effect at the next marker like any other. The full rules are in Interface, Resets.

Control ring
------------

The ring is a 48-bit bus on ``ring_clk``. A frame enters at ``ring_in_*`` on the west edge of the strip, passes the top's node and then the partitions from module 0 to the last, west to east through the channels, and leaves at ``ring_out_*`` on the east edge. Each node passes a frame on in one ring cycle. A frame carries a node count that each node decrements, and a node serves a frame whose count has reached zero. No node number is wired into a partition, so one partition netlist serves every position.

Configuration crosses into the core through a request and acknowledge handshake whose data is held stable, and counters cross back as snapshots in the same way. The top holds ``TX_MASK`` and the alignment status. Each partition counts CRC errors, markers and missed markers. The frame format and register map are in Interface, Control ring.

Test and clock gating
---------------------

Every flip-flop is on a scan chain except the stages of the synchronizers and the reset synchronizers. Each chain holds flip-flops of one clock domain. In ``shift`` the tester drives ``clk`` and ``ring_clk`` at 100 MHz, asynchronous to each other. The partition has five chains, and the top links them in series through all partitions into five of its ten chains. The chain assignment and the scan ports are in Integration notes, Scan.

Clock gates sit behind ``sru_clock_gate`` at both levels, with the test enable from ``scan_en``. They gate the staging and output registers, the top's dispatch and merge registers, and the datapath of a module that is out. On a module that is out, the PHY output register, the marker detection and the skew-buffer writes stay clocked, since markers go out on all modules and an added module must be in step.

Memories
--------

Each partition holds four ``fakeregfile_128x64`` macros (one read and one write port, 128 words of 64 bits), 24 in all at six modules. Two form the transmit FIFO and two the skew buffer. ``sru_sram_128x64`` joins a pair into 128 words of 128 bits, so each memory holds 64 flits or 128 beats. The kit ships no usable model of the macro, so the project models it behind the wrapper. A read of the word written on the same edge returns the old contents.

The macro's Liberty is a typical view only. Its timing gets the 10% derate and all figures that rest on it are estimates. Its clock-to-output is 218 ps and its setup 50 ps in that view, or about 240 and 55 ps with the derate (estimates), so an SRAM read leaves about 670 ps of the cycle for the logic after it. Its power is taken as 2 mW a macro (estimate).

Floorplan
---------

Partition
~~~~~~~~~

The partition is a rectangle twice as tall as it is wide, sized from its first synthesis at 54% utilization. Utilization counts the standard cells and the macros against the core area, as the flow does:

::

   A_core = (A_cells + 4 * A_sram) / 0.54
   W      = sqrt(A_core / 2)
   H      = 2 * W

``A_sram`` is 8.36 um by 33.6 um, or 280.9 um2, from the macro's abstract. ``A_cells`` is the standard-cell area of the first synthesis. The first estimate of 58 by 116 um corresponds to 2,510 um2 of cells, or 0.13 um2 a cell at 19,000 cells. The size is pending until the first synthesis, and the figures below that rest on it are estimates.

Data enters at the north and leaves at the south, so the logic runs in three bands:

=======  ======================================================================
band     contents
=======  ======================================================================
north    staging and CRC, receive output register, start register
middle   the four SRAMs and a logic column between them
south    scrambler, PHY output register, PHY input register, marker detect, descrambler, CRC check
=======  ======================================================================

The transmit pair is stacked against the west edge and mirrored about its vertical axis (``MY``), so that its pins, which lie on the macro's west side in ``R0``, face east. The receive pair is stacked against the east edge in ``R0`` with its pins facing west. Each macro has a keep-out of 2 um. Two stacked macros are 67.2 um tall, which at the estimated size leaves about 22 um each for the north and south bands. The logic column is about 37 um wide.

The partition routes M1 to M6 and its supply pins are on M6. The macros' blockages end at M4, so M5 carries the north-to-south buses over them and M3 and M5 carry them in the logic column. At most about 700 signals run through the middle band: the bypass beat, the FIFO write and read words, the skew buffer's write and read words (128 bits each), the row command and the marker report. M5 has 174 tracks over each macro stack and the logic column about 1,800 on M3 and M5 together, so the buses take about a third of the tracks.

Pins are placed by edge and grouped by data flow:

=======  ==========================================================================  =======
edge     pins                                                                        layer
=======  ==========================================================================  =======
north    ``tx_in_*`` and ``tx_row_*`` over the west half, ``rx_out_*`` and           M5
         ``rx_align_*`` over the east half, ``clk``, ``rst_n`` and test ports at
         the middle
south    ``phy_tx_*`` under the west half, ``phy_rx_*`` under the east half          M5
west     ``ring_clk``, ``ring_rst_n``, ``ring_in_*``                                 M4
east     ``ring_out_*``, at the same height as ``ring_in_*``                         M4
=======  ==========================================================================  =======

Each half of the north edge carries about 270 pins. At one pin every two M5 tracks (0.096 um) a half takes 26 um of its 29 um. If the first synthesis gives a narrower partition, M3 takes a share of the north pins. Because the instances are unmirrored and the ring pins face each other at one height, the ring hop between neighbours runs straight across the channel on M4.

Top
~~~

The partitions stand unmirrored in one row along the top's south edge. The top's PHY ports lie straight below each partition's PHY pins, where the PHYs abut. Plain channels of width ``c`` separate the partitions, and a margin of the same width lies at the west and east ends for the ring's entry and exit. The channels hold no cells. They carry the ring hops, and ``ring_clk`` and ``ring_rst_n`` down to each partition's west pins. The scan hops run from one partition's north edge to the next along the bottom of the strip.

``c`` is 10 um, below the requirement's ceiling of 12 um. The channel adds ``(N-1) c / 2`` to the half-row wire of the end partitions, which is 25 um or about 15 ps at six modules, so a wider channel gains nothing. The top's size is then:

::

   width  = N * W + (N + 1) * c
   height = H + H_strip

With the estimated partition this is 418 by 206 um at six modules (estimate).

The strip above the row is full width. Its height is set by horizontal wiring, not by cell area. The largest count of signals crosses a vertical cut beside the fabric port:

===========================================================  =======
signals                                                      count
===========================================================  =======
dispatch, three slots without their CRC fields               720
merge, output registers of the three partitions on one side  726
row commands, marker reports, read starts and resets         about 100
total                                                        about 1,550
===========================================================  =======

The top routes M1 to M7, and M8 and M9 carry only supply. The horizontal layers below M8 give these tracks:

=======  ==============  ===============
layer    pitch (um)      tracks per um
=======  ==============  ===============
M2       0.270 / 7       25.9
M4       0.048           20.8
M6       0.064           15.6
total                    62.3
=======  ==============  ===============

M2 serves mostly the cells' pins and rails, and the strip's logic, its clock tree and the vias down to the cells take much of M4 and M6. A routing share of 30% of the summed tracks is allowed for the long buses, so the strip needs ``1,550 / (62.3 * 0.3)``, or about 83 um. The strip starts at 90 um, and the top's first global route confirms it by its overflow. The top's logic of about 16,000 cells (estimate) fills less than a tenth of that area, so cell area does not bind. At eight modules the merge half grows to four partitions, and the count rises to about 1,810.

The fabric port lies in the middle of the north edge, with the fabric input and output registers, the row scheduler, the merge selects and the aligner below it. ``clk`` is beside the fabric port. ``ring_clk``, ``ring_rst_n`` and ``ring_in_*`` are on the west edge of the strip and ``ring_out_*`` on its east edge. ``rst_n`` and the test ports are on the north edge beside ``clk``.

Cross-boundary paths
~~~~~~~~~~~~~~~~~~~~

The paths that set the floorplan each cross up to half the row in one cycle: the dispatch, the row command, the marker report, the read start and the merge. The end partitions see the longest wire, and the partition's port budgets are set for them, so that one constraint set holds in every position.

From the fabric registers to the far corner of an end partition's pin group is about 200 um across and 80 um down, or about 280 um. A repeated wire on M4 takes about 60 ps per 100 um at the slow corner, and one on M6 about 48 ps, estimated from the kit's layer resistance and capacitance and the slow-corner Liberty of ``BUFx6f_ASAP7_75t_L`` with a repeater every 110 to 150 um. The half-row wire therefore takes about 170 ps before derates (estimate). The marker report also crosses the partition itself, from the detect register in the south band to the north pins, about 116 um more.

The first budgets give each path the following share of the cycle less the 30 ps setup uncertainty (911 ps). A budget counts from the mean clock arrival at the partition's registers, so the partition's clock insertion delay is not part of it.

======================  ======  ===============  ===============  ===================================================
port group              dir     outside (ps)     inside (ps)      outside path
======================  ======  ===============  ===============  ===================================================
``tx_in_*``             in      560              351              fabric input register, slot select, half-row wire
``tx_row_*``            in      400              511              row scheduler register, half-row wire
``rx_align_run``        in      300              611              distribution register beside the partition
``rst_n``               in      350              561              reset pipeline register beside the partition
``rx_out_*``            out     560              351              half-row wire, merge select, fabric output register
``rx_align_*``          out     560              351              half-row wire, aligner logic and register
``phy_*``               both    330              581              top's PHY port, straight below the pin
``ring_*``              both    2,500            2,470            neighbouring node's register across the channel
======================  ======  ===============  ===============  ===================================================

The ring's inside share is on the 5 ns ring clock. The PHY and ring budgets equal the top's, because the PHY ports lie below the pins and the ring hops are short. After the first flat timing run with extracted parasitics, the budgets are set once more from the measured slack of the end and centre instances. Both versions are kept, each with the slack at every port.

Clocks
------

``clk`` enters at the middle of the top's north edge. The top's tree drives the strip's registers and each partition's ``clk`` pin, which lies at the middle of the partition's north edge. All instances have the same netlist and layout, so the partition's insertion delay, from its pin to its registers, is the same in each position. The top's tree drives the partition pins earlier by that delay, so the partition's registers are clocked with the top's and the budgets above stay valid in every position.

Inside the partition, the SRAM clock pins are balanced with the registers that feed them, rather than placed on a separate macro tree, because the macros' inputs need 50 ps of hold in their typical view (estimate). The port registers are kept near the mean clock arrival of the partition, since the budgets count from it.

``ring_clk`` has its own small tree, from the west edge to the top's ring node and to each partition's west ``ring_clk`` pin. Its taps to the partitions are balanced, so that the hop from one partition's ring output register to the next partition's input holds in each position. In ``shift`` both trees carry the 100 MHz shift clocks.

Power
-----

Supply enters through bumps on a 40 um checkerboard of VDD and VSS over the whole die, so each rail has one bump per 3,200 um2. Each bump is modelled as a 16 um feed on M9. The top's mesh on M8 and M9 reaches the partitions' M6 pins and the strip's grid through M7 straps. There is one supply domain.

The static IR drop is limited to 2.5% of the supply per rail. A partition draws its current through the top's mesh, so the two drops add, and the limit is shared out as 2.0% for the top and 0.5% for a partition. The split follows the first review's estimate (Design review, R10), which found most of the drop in the top's thin M9 and little inside a block. The top's drop is checked with the real bump sources on the floorplan's grid before placement. Both checks use 2 mW per SRAM macro (estimate) and the logic power from the workload run's activity.

Derived figures
---------------

Throughput
~~~~~~~~~~

Six modules carry 6 x 128 = 768 bits per cycle, which equals the fabric's three 256-bit slots. One slot in 1,025 is a marker, so the data rate is 768 x 1024 / 1025 = 767.25 bits per cycle each way (767.2507 before rounding), and that is the throughput target. At seven or eight modules a row still has six positions, so the data rate is the same and the link runs faster than the fabric. With five active modules the rate falls to 640 x 1024 / 1025, or about 639.4 bits per cycle.

Latency
~~~~~~~

A lone transmit flit passes five register stages, from the fabric input register to beat 1 in the PHY output register (Interface, Rows and slots), which sets its latency in the favourable slot phase. Slots start on every second edge, so the slot phase adds up to one cycle, and a marker in the first free slot adds one slot of two cycles. The worst case, behind a marker in the unfavourable phase, equals the requirement's limit of 8 cycles. The transmit path has no spare stage, and any stage added to it breaks the target.

On the receive side, the last module's beats pass the PHY input register, the descrambler, the skew-buffer write and read, and the output register before the merge (Interface, Alignment). The merge sends positions 3 to 5 one cycle after positions 0 to 2, so the worst case is one cycle below the requirement's limit of 9.

Skew
~~~~

The earliest module's marker beat must still be in its skew buffer when the reads start. With skew ``S`` cycles between the earliest and the last module, the earliest module writes its marker beat ``S`` cycles before the last module does. The last module's beat is written 2 cycles before the read of the marker row, so by that read the earliest buffer has taken ``S + 3`` beats, the one written at the read edge included. The buffer holds 128 beats, so the skew may reach 128 - 3 = 125 cycles without relying on the macro returning the old word when a read and a write meet at one address. The aligner's window in Interface, Alignment lies below that, which leaves a few beats of margin before the overrun check stops the reads.

Credit loop
~~~~~~~~~~~

A credit returned in one cycle comes back as a flit after the fabric's reaction time and the transmit pipeline, and the flit's credit returns when its row is released. The pool must cover that loop at three flits a cycle, together with the rows that wait behind a marker slot. The loop grows with the fabric's reaction time, so no fixed pool sustains full rate for all fabrics, and ``R_MAX`` is part of the interface. A slower fabric loses throughput, never data. The pool and the staging depth are derived in Credit pool and staging.

Module count
------------

``NUM_MODULES`` is set once from the first synthesis, to the value from 6 to 8 whose total comes nearest 130,000 cells. The estimates give 6 x 19,000 + 16,000 = 130,000 cells at six modules, and about 19,000 more for each further module. The row rule already covers seven and eight modules. The floorplan scales with the count through the formulas above. The half-row wire and the partition's port budgets must then be derived again for the new end instances.

Targets
-------

======================  ==================================================================
item                    target
======================  ==================================================================
setup                   0.941 ns at SS 0.63 V 100 C, 30 ps uncertainty, 5% derate, SRAMs 10%
hold                    8 ps uncertainty at the fast corner, partition repaired to 6 ps more
SLVT                    at most 35% of cells at each level
static IR drop          2.0% top, 0.5% partition, per rail
cells (estimate)        partition 19,000, top 16,000 of its own, about 130,000 in all
throughput              767.25 bits per cycle each way
transmit latency        at most 8 cycles
receive latency         at most 9 cycles
======================  ==================================================================

Hold inside a block reads 4 to 6 ps worse in flat timing than in the block alone (Design review, R11), so the partition is repaired to 6 ps beyond the hold uncertainty. The latency and throughput figures are measured as Interface defines them. The targets that sign-off checks are the specification's locked limits for ``sru_top`` and ``sru_module``. The project's scripts measure the rest.

Verification
------------

A Python reference model follows this specification and Interface, and the testbench checks against it. Two Murphi models check the ordering protocol ahead of the RTL of the row scheduler and aligner. The first covers rows, markers, mask changes and credits with skewed modules, and the second covers the alignment loop cycle by cycle. What they check, what they leave out and what they found is recorded in Protocol models.

The self-checking top-level testbench drives the fabric, loops each PHY back with a skew of its own, and checks every returned flit against the reference model. Its runs are ``workload``, ``latency``, ``mask``, ``five``, ``errors``, ``skew``, ``core_reset``, ``ring_reset``, ``ring`` and ``dead_lane``. The ``workload`` run measures throughput over whole marker periods and gives the activity for power. Only the ``latency`` run, without contention, reports the latency figures. Flat timing with extracted parasitics across both levels checks one partition netlist in all positions. Design review lists which run covers each finding.
