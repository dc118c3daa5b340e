.. ---------------------------------------------------------------------------
.. integration.rst  Notes for chip integration
.. ---------------------------------------------------------------------------

==================================
rdo_periphery: Integration Notes
==================================

1 Placement in the Chip
=======================

The block is a strip 4608 um wide that abuts the matrix along its top edge.
Double column c of the matrix meets the block's pins in the 36 um slot from
x = 36c to 36c + 36. The serializer, the trigger interface, the register
port, the clocks, the resets and the test pins meet the block at the bottom
edge, at the foot of the central column between x = 1330 and 1843 um, with
clk next to the notch.

The notch in the bottom edge (x = 1843.2 to 2304.0 um, 60% of the block's
height) is kept for the serializer's PLL. The block places no cell and no
Metal1 to Metal3 shape in it. Its own signals cross the notch on Metal4 and
Metal5, so the PLL must keep those layers free above its own area, or the
two teams must agree on a channel.

2 Supplies
==========

The block's supply pins are its TopMetal1 straps (VDD and VSS), which run
across the whole die. The chip grid joins them from TopMetal2, which the
block leaves free. The SRAMs' array supply VDDARRAY! is joined to VDD inside
the block.

3 Matrix
========

The matrix must be reset together with rst_n, because a reset of clk alone
restarts the readout at strobe 0 and clears the masks. The matrix must
buffer STROBE_SLOTS + 1 strobes, one more than the strobes held before busy
is asserted, so that a strobe launched in the busy latency is kept. The
SETTLE register must be at least the matrix's settle time after a strobe.
A column is unmasked only together with a matrix reset.

4 Trigger
=========

The trigger sends each strobe to the matrix and to the block's strobe pin
as a pulse of one clk cycle, at least four cycles apart. It samples busy on
every edge and stops launching strobes within one cycle of sampling it high.

5 Software
==========

After every rst_n, software writes the masks, SETTLE and ALMOST_FULL before
the first strobe. A lost strobe leaves the regions out of step with the
matrix. Software must then reset the readout with rst_n.

6 Test
======

Scan shift runs at 25 MHz on both clock ports with test_mode and scan_en at
1. Chains 0 to 7 hold clk registers and chain 8 holds reg_clk registers.
In test mode the reset pins act directly on the registers.
