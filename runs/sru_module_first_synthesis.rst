First synthesis of the partition
================================

The first complete partition RTL (commit 69287e4) was synthesized with ``make sru_module-synth`` to size the partition's floorplan.

Result
------

====================  ==================================================
figure                value
====================  ==================================================
cells                 11,315, of which 4,920 flip-flops and 27 clock gates
area                  3,298.4 um2, of which 1,100.8 um2 the four SRAMs by their Liberty area
threshold flavours    10,301 RVT, 669 LVT and 341 SLVT cells
estimated slack       +3 ps at 941 ps (FLOW-040)
====================  ==================================================

The count is well under the plan's 19,000 cells, because the partition's logic is mostly its 4,920 flip-flops. The estimate's latest paths were the receive output register to ``rx_out_flit`` and the CRC check of the deframer (``u_rx_deframer.beat_predicted`` to ``computed_crc[1]``).

Floorplan size
--------------

The standard cells take 2,197.6 um2 and the four SRAMs 1,123.6 um2 by their drawn size (8.36 by 33.6 um each). At 54% utilization that asks for a core of 6,150 um2. The die is twice as tall as wide with a 1.08 um margin all round, and its width is a multiple of 0.54 um, so that both the site width (0.054 um) and the row height (0.27 um) divide the core. The nearest such die is 57.24 by 114.48 um, with a core of 55.08 by 112.32 um, which puts the starting utilization at 53.7%. These sizes are fixed in ``flow/sru_module/config.mk`` and the floorplan check holds them.

The SRAM columns take 67.2 um of the core's height in the middle band, which leaves north and south bands of 22.6 um each.
