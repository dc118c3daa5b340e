.. ---------------------------------------------------------------------------
.. integration.rst  Notes for chip integration
.. ---------------------------------------------------------------------------

==================================
rdo_periphery: Integration Notes
==================================

1 Placement in the Chip
=======================

The block is a strip 4608 um wide and 559.44 um high (higher from release
1.3, section 11) that abuts the matrix
along its top edge. Double column c of the matrix meets the block's pins in
the 36 um slot from x = 36c to 36c + 36. The serializer, the trigger
interface, the register port, the clocks, the resets and the test pins meet
the block at the bottom edge, at the foot of the central column between
x = 1330 and 1843 um, with clk next to the notch. Every signal pin is a
Metal2 shape 0.20 um wide and 1.00 um deep on the die edge. The pin order
table (section 8) gives each pin's edge, order, position and layer.

1.1 Notch
---------

The notch in the bottom edge spans x = 1843.2 to 2304.0 um and y = 0 to
335.66 um (60% of the height). It is kept for the serializer's PLL. The
block places no cell and no Metal1 to Metal3 shape in it, and the LEF
abstract leaves Metal1 to Metal3 free there. The block's own signals cross
the notch on Metal4 and Metal5 and its TopMetal1 straps cross it too, so
these layers are obstructed over the notch. The PLL must be built on
Metal1 to Metal3, or the two teams must agree on a channel.

1.2 TopMetal2
-------------

The block has no TopMetal2 shape. TopMetal2 over the block belongs to the
chip, which must keep the kit's TM2.bR rule in its own straps: 5 um between
TopMetal2 lines where one is wider than 5 um and they run side by side for
more than 50 um.

2 Supplies
==========

The block's supply pins are its TopMetal1 straps, which run across the
height of the core and end inside the die. The chip grid joins them from
TopMetal2 through TopVia2. The SRAMs' array supply VDDARRAY! is joined to
VDD inside the block. The straps of run 21 are given in the next table.

=============================  ==========================================
Item                           Value
=============================  ==========================================
layer                          TopMetal1
width                          2.20 um
pitch of one net               75.6 um, VDD and VSS alternating
first VSS strap                x = 12.98 to 15.18 um
first VDD strap                x = 50.78 to 52.98 um
straps                         61 VDD, 61 VSS
VSS strap ends                 y = 3.15 or 3.56 um to 556.29 um
VDD strap ends                 y = 3.56 to 555.88 um
static IR drop in the block    0.10% (run 21, both revisions)
=============================  ==========================================

The requirement allows 3% of static drop per rail, and the drops of the chip
grid and of the block add. The block's figure comes from sign-off with every
TopMetal1 pin as an ideal source. With 0.10% used inside the block, the chip
grid may drop at most 2.9% at the block's TopMetal1 pins.

The core is inset from the die by one site and one row. It is
4607.04 x 551.88 um with its lower left corner at (0.48, 3.78) um, and the
straps end within the 559.44 um height of the die. The LEF abstract of run 21
has no shape outside the die (section 8.2).

3 Clocks and Port Timing
========================

3.1 Clock latency
-----------------

The port budgets of the interface specification count from the mean clock
arrival at the block's registers. The chip sees the clock at the clk and
reg_clk pins, so the latency from these pins to the registers enters every
port figure. The arrivals in the next table were measured on the routed
database of run 21 with the flow's parasitics, which are extracted at
sign-off's scale (specification, section 10.9), and sign-off gives the same
means within 1 ps. Early and late carry the 5% derates of the block's SDC.

=========  ======  =======  =======  =======  =====================================
Clock      Corner  Early    Mean     Late     Liberty clock tree path, min to max
=========  ======  =======  =======  =======  =====================================
clk        slow    2.473    2.603    2.733    1.980 to 2.648 ns (rise)
clk        fast    1.075    1.132    1.189    0.871 to 1.159 ns (rise)
reg_clk    slow    2.414    2.541    2.668    2.511 to 2.519 ns (rise)
reg_clk    fast    1.026    1.080    1.134    1.070 to 1.074 ns (rise)
scan_clk   slow    2.473    2.603    2.733    (shift mode, both clock pins)
scan_clk   fast    1.075    1.132    1.188
=========  ======  =======  =======  =======  =====================================

All arrivals are in ns. The Liberty clock tree path of clk starts lower
than the registers' arrivals because the SRAM clock pins, which hang on
their region's tap, are reached earlier (0.902 to 0.970 ns at fast in the
clock report of run 21). Every register of a region, the capture
registers of the matrix inputs included, is clocked within 0.3 ns of the
others at slow. The mean arrivals of the central tap and of each region
span in that report, with the gated registers counted apart, lie within
0.13 ns of each other at slow (2.542 to 2.666 ns) and within 0.05 ns at
fast (specification, section 10.8). The reg_clk tree carries a delay chain
at its pin, so its registers reach the latency of the clk registers and the
two clocks can share the scan clock in shift mode.

The tree of run 21 holds 338 clock gates, which clock 3,689 of the 7,497
clk registers, and that of release 1.3 holds 370 (section 11). Each gate
hangs on a gate tree beside the tap of its span, and its registers on
leaves below it. The gated registers are counted in the
mean of the table like any other, and in run 21 they arrive at 2.585 ns on
average at slow against 2.621 ns for the others. A gate's own clock pin is
reached before its registers, by 0.41 to 0.48 ns at slow (0.43 ns on
average) and by 0.17 to 0.20 ns at fast. The clock-gating setup check of
the gate's enable pays that lead, which the specification puts at about
0.45 ns at slow (section 10.8). The gates' clock pins are not registers, so
they take no part in the mean arrival.

3.2 Port timing
---------------

The next table gives the timing that the Liberty models of run 21 show at
the block's pins, against the clock edge at the clock pin
(flow/port_timing.py). Setup and hold are the worst over the bits of a port
and over rise and fall. Clock-to-output is the range over the bits, read at
the pin's own capacitance. The models hold the delays of their corner at
its parasitics, without the block's 5% derates and without clock
uncertainty, so the chip's own derates and uncertainty apply to the block as
to any cell.

===============  =======  ========================  ========================
Port             Clock    Slow                      Fast
===============  =======  ========================  ========================
mtx_valid        clk      setup -1.260, hold 1.854  setup -0.624, hold 0.813
mtx_addr         clk      setup -1.123, hold 1.857  setup -0.580, hold 0.819
strobe           clk      setup -1.342, hold 1.469  setup -0.640, hold 0.677
reg_req          reg_clk  setup 0.169, hold 1.347   setup 0.003, hold 0.593
reg_we           reg_clk  setup -1.236, hold 1.352  setup -0.551, hold 0.599
reg_addr         reg_clk  setup -1.222, hold 1.870  setup -0.545, hold 0.826
reg_wdata        reg_clk  setup -1.225, hold 1.432  setup -0.547, hold 0.622
mtx_read         clk      2.910 to 3.229            1.252 to 1.369
ser_data         clk      2.804 to 2.952            1.221 to 1.281
ser_valid        clk      2.910                     1.269
busy             clk      3.209                     1.373
reg_ack          reg_clk  3.923                     1.646
reg_rdata        reg_clk  3.579 to 3.794            1.513 to 1.586
===============  =======  ========================  ========================

All figures are in ns. A negative setup means that the data may arrive
after the clock edge at the pin, because the registers see that edge later.
The hold figures are the other side of the same latency. Data at the matrix
inputs must stay stable for 1.86 ns (slow) after clk reaches the block, so a
matrix clocked from an earlier tap of the chip's clock must be delayed or
padded at the chip level. Each matrix input passes a delay cell at its port
(specification, section 10.8), which the hold figures include. The one
input with a positive setup is reg_req (0.169 ns at slow), whose path to
the transfer registers passes a hold delay cell (sg13g2_dlygate4sd3_1) and
the port's decode logic. That is far inside its 22 ns budget.

The stand-alone SDC of each mode and corner (section 8) states the same
budgets as plain numbers against the clock pin. A maximum input delay is the
budget plus the late arrival of table 3.1 and a minimum input delay the
budget plus the early arrival. An output delay is the budget minus the same
arrivals. At the slow corner in func mode, for example, mtx_addr has a
maximum input delay of 4.1 + 2.7334 = 6.8334 ns and mtx_read a maximum output
delay of 3.8 - 2.7334 = 1.0666 ns.

3.3 Resets
----------

rst_n and reg_rst_n are asserted asynchronously and released through a
two-stage synchronizer in their own domain, so the chip needs no timing on
their release. The block's SDC bounds their wires inside the block by one
clk period, and the Liberty model carries that bound as a setup arc to the
clock. rst_n must be held for at least 8 clk cycles and reg_rst_n for at
least 3 reg_clk cycles. busy is 1 while rst_n is asserted and for three clk
edges after its release.

4 Matrix
========

The matrix must be reset together with rst_n, because a reset of clk alone
restarts the readout at strobe 0 and clears the masks. The matrix must
buffer STROBE_SLOTS + 1 strobes, one more than the strobes held before busy
is asserted, so that a strobe launched in the busy latency is kept. Up to
release 1.2 STROBE_SLOTS is 4 and the matrix must buffer 5 strobes. From
release 1.3 it is 8 in both revisions, so busy rises once eight strobes are
held and the matrix must buffer 9 (section 11).
The SETTLE register must be at least the matrix's settle time after a
strobe. A column is unmasked only together with a matrix reset.

5 Trigger
=========

The trigger sends each strobe to the matrix and to the block's strobe pin
as a pulse of one clk cycle, at least four cycles apart. It samples busy on
every edge and stops launching strobes within one cycle of sampling it high.

6 Software
==========

After every rst_n, software writes the masks, SETTLE and ALMOST_FULL before
the first strobe. A lost strobe leaves the regions out of step with the
matrix. Software must then reset the readout with rst_n.

7 Test
======

Scan shift runs at 25 MHz on both clock ports with test_mode and scan_en at
1. Chains 0 to 7 hold clk registers and chain 8 holds reg_clk registers.
In test mode the reset pins act directly on the registers. Every clock
gate opens only with scan_en, so in a capture cycle (scan_en at 0,
test_mode at 1) each gate follows its functional enable, and the pattern
generator must model the gates as latch-based gates with that enable. A
configuration register then keeps its value unless the capture writes it.
The Liberty
models are written in func mode, with test_mode and scan_en at 0, so they
do not time the scan paths. Shift mode is covered by its own stand-alone
SDC with the netlist and SPEF.

8 Hand-off Views
================

8.1 Files
---------

Every view is built by ``make views`` from the routed database folder of a
revision (6_final.odb, 6_final.gds and 6_final_{slow,fast}.spef) and written
to its views/ subfolder, build/rdo_periphery/views/ for the base revision.
The views are listed in the next table.

====================================  ==================================================
File                                  Contents
====================================  ==================================================
rdo_periphery.gds                     layout, streamed from the final DEF
rdo_periphery.lef                     abstract with pins, supply pins and obstructions
rdo_periphery.v                       netlist of the routed database
rdo_periphery_slow.lib                timing model at slow, 1.08 V, 125 C
rdo_periphery_fast.lib                timing model at fast, 1.32 V, -40 C (SRAM -55 C)
rdo_periphery_{slow,fast}.spef        parasitics of the routed database at each corner
rdo_periphery_func_{slow,fast}.sdc    func mode constraints, stand-alone
rdo_periphery_shift_{slow,fast}.sdc   shift mode constraints, stand-alone
rdo_periphery_pins.txt                pin order with edge, order, position and layer
====================================  ==================================================

The abstract obstructs each layer from Metal1 to TopMetal1 over the die,
except the notch on Metal1 to Metal3 and a margin of the layer's spacing
around every pin, so that the chip reaches the signal pins on Metal2 from
outside the die and the supply pins from TopMetal2. It carries no antenna
data.

Each Liberty model is written in an OpenROAD session that holds only its own
corner, because with several corners loaded the fast model takes the slow
clock-to-output. It is written from that corner's func SDC without its
set_driving_cell lines, because write_timing_model would add the clock
pin's driver into every arc. A model written with and without the SDC's
derates and clock uncertainty gives the same tables, so neither is in it.

The two SPEF files come from one extraction with the kit's rules, written
at each corner's scale: the capacitance times 1.12 at slow and times 0.88 at
fast, with the resistance unchanged. That is the scale at which sign-off
reads the same extraction (specification, section 10.9). Each Liberty model
rests on its own corner's SPEF, and each stand-alone SDC takes its arrivals
from it.

The SDC files stand alone. They are written by flow/handoff_sdc.tcl from the
routed database and the committed constraints, with every variable,
expression and collection resolved and the reference pins of the port
delays replaced by the numbers of table 3.1, so they source no other file.
They must be read with the netlist of the same revision. Because the
arrivals differ between the corners, each mode has one SDC per corner.

8.2 Checks
----------

``make check-views`` reads every view back once: the abstract with the kit's
technology LEF in OpenROAD, the two models in OpenSTA under a one-instance
stub, the two SPEF files, and each SDC in OpenSTA against the hand-off
netlist with the SPEF of its corner. ``make check-views-bad`` must fail on a
planted abstract, on the two models swapped, on one SPEF file given for both
corners and on an SDC that names absent objects. The results on the base's
views of release 1.2 (run 24) are given in the next table.

=====================================  ============================================
Check                                  Result (run 24)
=====================================  ============================================
LEF parses with the technology LEF     yes, 1622 pins (VDD and VSS on TopMetal1)
no shape outside the die               passes
no Metal1 to Metal3 in the notch       passes
every output faster at fast            passes, 172 outputs
SPEF files distinct                    419.2 pF of wire at slow, 329.4 pF at fast
SDC read back, unmatched objects       0 in each of the four files
func setup and hold, slow              0.676 ns and 0.127 ns
func setup and hold, fast              2.530 ns and 0.025 ns
shift setup and hold, slow             19.157 ns and 0.127 ns
shift setup and hold, fast             19.524 ns and 0.025 ns
check-views-bad                        fails on all 8 planted faults, as it must
=====================================  ============================================

These are the flow's final figures and sign-off's, which agree within 1 ps
in each mode and corner (``make check-correlation``). The same check on
release 1.0's views failed, because its two SPEF files were one file copied.

9 Revisions
===========

Both revisions have the same outline, pins, pin order and supply straps, so
either can be placed in the same slot of the chip. The ECO revision adds the
truncation mode (specification, section 12) as a functional ECO on the
base's routed database. With CONTROL bit 0 at 0, its reset value, it
behaves cycle for cycle as the base, so the chip should take the ECO
revision. Software that never sets the bit sees the base.

Release 1.2 (run 24) built the views of both revisions by make signoff,
the base's under build/rdo_periphery/views/ and the ECO's under
build/rdo_periphery_eco/views/. The final databases of both revisions are
byte for byte those of run 23, and the views equal run 23's apart from the
date line of each SPEF file and the GDS header dates. The port table of
section 3.2, read again from run 24's models with flow/port_timing.py, and
sign-off's mean clock arrivals of run 24 (2.603 and 1.132 ns for clk, 2.541
and 1.080 ns for reg_clk) equal the figures that sections 3.1 and 3.2 give
from run 21. The figures of sections 3 and 8 are the base's. The ECO's differ only by its clock arrivals and its
changed paths, as the next table shows. Each file of a revision must be used
with that revision's netlist.

==========================================  ==================  ==================
Figure                                      Base                ECO
==========================================  ==================  ==================
clk mean arrival, slow and fast (ns)        2.603, 1.132        2.606, 1.133
reg_clk mean arrival, slow and fast (ns)    2.541, 1.080        2.541, 1.080
Liberty clock-to-output from clk, slow      2.804 to 4.560      2.808 to 4.561
Liberty clock-to-output from clk, fast      1.221 to 1.809      1.223 to 1.809
wire capacitance, slow and fast (pF)        419.2, 329.4        441.4, 346.8
func setup and hold, slow (ns)              0.676, 0.127        0.662, 0.124
func setup and hold, fast (ns)              2.530, 0.025        2.532, 0.024
shift setup and hold, slow (ns)             19.157, 0.127       19.157, 0.123
shift setup and hold, fast (ns)             19.524, 0.025       19.524, 0.024
check-views                                 pass                pass
==========================================  ==================  ==================

The arrivals are measured as in table 3.1, at sign-off's parasitics, and the
other figures are those of check-views, which reads the models in OpenSTA
over every output of clk, the scan outputs included, and times the
stand-alone SDC of each mode and corner. Sign-off gives the same slack in
each mode and corner. The ECO's worst setup path at slow runs from region
6's truncation flag below_stop into the region's grant loop.
These views replace those of release 1.1 (run 18), whose block was 604.80 um
high.

10 Changes for the Chip Since Release 1.1
=========================================

Release 1.2 (run 24) changes the block for the chip in the ways the next
table lists, against release 1.1 (run 18). Both figures of a row are the
base revision's unless the row says otherwise.

==========================================  ======================  ======================
Item                                        Release 1.1 (run 18)    Release 1.2 (run 24)
==========================================  ======================  ======================
die height (um)                             604.80                  559.44
notch height (um)                           362.88                  335.66
supply strap tops, VSS and VDD (um)         601.65, 601.24          556.29, 555.88
clock gates in the tree                     10                      338
clk mean arrival, slow and fast (ns)        2.686, 1.170            2.603, 1.132
reg_clk mean arrival, slow and fast (ns)    2.641, 1.110            2.541, 1.080
power on the workload, base and ECO (mW)    85.39, 85.78            52.0, 52.7
test_mode opens the clock gates             yes                     no, scan_en alone
==========================================  ======================  ======================

The width, the notch's x span, the pins, their order and their positions
along each edge are those of release 1.1: the pin order files of the two
releases are the same file. The pins on the top edge sit at the new height,
so the matrix abuts the block 45.36 um lower. The LEF abstract has the same
1,622 pins.

Test. In release 1.1 test_mode opened every clock gate. In release 1.2 a
gate's test enable is scan_en alone (design review, DR-19), so every flop
shifts in shift mode, and in a capture cycle (scan_en at 0, test_mode at 1)
each of the 338 gates follows its functional enable. A pattern generator
must model the gates as latch-based gates with that enable (section 7).

Timing. The clock arrives earlier at the registers, so the port figures of
table 3.2 and the arrivals of the stand-alone SDC files differ from release
1.1's. The views of release 1.1 must not be mixed with those of release 1.2.

Power. The workload power at typical falls from 85.39 to 52.0 mW on the base
and from 85.78 to 52.7 mW on the ECO (specification, section 10.10), which
the chip's supply budget may take back.

11 Changes for the Chip in Release 1.3
======================================

Release 1.3 moves the block to STROBE_SLOTS = 8 (specification, section
10.1) and a height of 585.90 um, which the rule of specification section
10.4 gives for its cell area (runs/, run 28). It is not signed off yet.
The next table lists every change that the chip sees, against release 1.2
(run 24).

==========================================  ======================  ======================
Item                                        Release 1.2 (run 24)    Release 1.3 (run 28)
==========================================  ======================  ======================
strobes held before busy rises              4                       8
strobes the matrix must buffer              5                       9
STATUS slots held, largest value            5                       9
die height (um)                             559.44                  585.90
top-edge pins, y of the die edge (um)       559.44                  585.90
notch height (um)                           335.66                  351.54
clock gates in the tree                     338                     370
==========================================  ======================  ======================

The width, the notch's x span, the pins, their order and their positions
along each edge are those of release 1.2. The pins on the top edge sit at
the new height, so the matrix abuts the block 26.46 um higher. Busy still
rises at edge E + 3 after the strobe that fills the STROBE_SLOTS-th slot,
and no port, register address, frame code or clock changes. The clock
arrivals, port timing, supply strap tops and power of release 1.3 follow
from its own build, and the views of release 1.2 must not be mixed with
those of release 1.3.

The register port of release 1.3 acknowledges a transfer cut by rst_n once,
after the reset, at any reg_clk period of 50 ns or longer and in test mode
(specification, section 7). Earlier releases could keep reg_ack low until
reg_rst_n when no reg_clk edge fell inside the rst_n pulse, and in test
mode could raise reg_ack at the release of rst_n without a request, so a
chip that cuts register transfers with rst_n should take release 1.3.
