.. ---------------------------------------------------------------------------
.. specification.rst  Readout periphery specification and plan
.. ---------------------------------------------------------------------------

==========================================
rdo_periphery: Specification
==========================================

1 Design
========

The readout periphery is the only digital block of the pixel sensor. It lies
as a strip under the 512 x 256 pixel matrix and reads the matrix as 128
double columns, each with an in-matrix priority encoder. For every strobe it
collects the hits of all columns, merges neighbouring hits into 16-bit
cluster words, buffers them in eight SRAMs and sends them to the serializer
as one frame of 16-bit words.

The block is one flat level, ``rdo_periphery``, in IHP SG13G2. Its core
clock ``clk`` runs at 133 MHz (7.518 ns) at the slow corner (1.08 V,
125 C). Eight region units of 16 double columns each feed one central
strobe manager, one frame builder and one register file. Each region has
one RM_IHPSG13_2P_256x16_c2_bm_bist two-port SRAM. A notch in the bottom
edge is kept for the serializer's PLL.

The parameter ``STROBE_SLOTS`` sets how many strobes are tracked, and so
how many strobes the sensor buffers before busy is asserted. Its range is
4 to 16. The value is set from the first synthesis to the one whose cell
count comes nearest 31,000 (section 10).

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

The block has two clocks, which are asynchronous to each other.

========  ========  ===============  ================================================
Clock     Port      Period           Registers
========  ========  ===============  ================================================
clk       clk       7.518 ns         datapath and control, SRAMs, register file
reg_clk   reg_clk   50 ns or longer  register-port front end only
========  ========  ===============  ================================================

2.2 Modes
---------

Two modes are timed. In ``func`` the inputs test_mode and scan_en are 0. In
``shift`` both are 1 and both clock ports carry the 25 MHz scan clock
(40 ns). Clock gates take scan_en on their test enable, so every register
shifts, and in capture each gate follows its own enable. In test mode the
reset synchronizers are bypassed and the reset pins act directly.

Scan uses nine chains. Chains 0 to 7 hold clk registers and chain 8 holds
reg_clk registers, so no chain crosses a clock domain. scan_in[8:0] and
scan_out[8:0] are declared in the RTL, with scan_out tied low until the
flow stitches the chains.

With every ungated register at 0 the block is idle, so in a capture cycle
from that state every clock gate must stay shut and every gated register
must keep its value. The scan check loads that state with a random pattern
in the gated registers, drops scan_en for one clk pulse with test_mode at 1
and reads every gated register back at scan_out (``make check-scan``).
Ungated registers may load any value in that pulse and are not judged.

2.3 Resets
----------

Each clock has its own active-low reset. A reset is asserted asynchronously
and released through a two-stage synchronizer in its own domain. The core
has one synchronizer for the central units and one in each region, all fed
from the rst_n pin, so that no reset net spans the die. The reset state of
the clk domain also reaches reg_clk through a synchronizer, which clears
the front end's acknowledge state and holds reg_ack low while the core is
in reset. The minimum lengths and what each
reset does at the ports are given in the interface specification, section 6.

3 Data Path
===========

A hit passes the stages below. Each ends in a register. The edge numbers
count from the edge at which a column's read-line register is set (edge n).

=====  ============  ===========================================================
Edge   Stage         Action
=====  ============  ===========================================================
every  Capture       mtx_valid and mtx_addr of every column are registered
n      Grant         read-line register set, column number and address registered
n+1    Matrix        the matrix samples the read line and clears the hit
n+2    Merge         the read merges into, or opens, the column's open cluster
n+3..  Write         one closed cluster per cycle is written through SRAM port A
later  Drain         the frame builder reads SRAM port B, the word is sent
=====  ============  ===========================================================

3.1 Matrix contract
-------------------

The matrix contract (read pulse, hit clear, strobe advance and three cycles
of recovery) is given in the interface specification, section 2.

3.2 Recovery count
------------------

The round trip of a read pulse is the read-line register (edge n), the
matrix's sampling edge (n+1), three cycles of recovery (new state launched
at n+4) and the capture register (n+5). Captures from edges n+1 to n+4 do
not show the column's state after the pulse. The grant at edge n+k uses the
capture of edge n+k-1, so the column is left out of the grants at edges n+1
to n+5 and can be read again at edge n+6 at the earliest. Every read pulse,
whether it reads a hit or advances the strobe, starts this recovery. No
column ever gets two read pulses less than six cycles apart.

3.3 Grant
---------

In each cycle a region grants at most one column: the lowest-numbered column
whose captured valid is set and which is neither masked, faulty, recovering
nor holding an unwritten closed cluster, while the region reads a strobe and
its buffer is below the stop level (section 3.6). The grant sets the
column's read-line register and registers the column number and address.

A column that is not recovering and whose captured valid is 0 is seen empty.
Its open cluster is closed when it is first seen empty after its last read.

3.4 Merge and cluster word
--------------------------

Each column has one open cluster. A read whose address is one or two above
the open cluster's address sets map bit 0 or 1. Any other read closes the
open cluster and opens a new one at the read's address with map 00. A
closed cluster waits in a per-column register until the region's writer
takes it. The writer takes one closed cluster per cycle, lowest column
first, and writes it through SRAM port A.

The cluster word and its fields are given in the interface specification,
section 4.1.

3.5 Faulty columns
------------------

A healthy column presents each hit once in rising address order. A read
whose address is not above the previous read of the same column in the
same strobe marks the column faulty. The offending read is discarded, and
the column's open cluster is closed. A faulty column is excluded until
rst_n: it gets no grant and no advance pulse, and takes no part in the end
of the strobe. The fault is shown in the FAULT registers and in the trailer
of the strobe in which the column was marked.

A masked column is treated in the same way. Setting its mask bit closes its
open cluster, after any read already granted has merged. Its read line stays
low. A mask bit is cleared only together with rst_n, because the column is
then one or more strobes behind the others.

3.6 Buffer stop and almost-full
-------------------------------

The fill level of a region is the number of words written to its SRAM and
not yet read, from 0 to 256. The region grants only while its fill level is
below the stop level of 216 words. The margin of 40 words holds every word
that can still be written after the last grant: one open and one closed
cluster for each of the 16 columns, two reads in the grant and merge
registers, and two cycles of the registered fill level, with four words to
spare.

A region's almost-full flag is set while its fill level is at or above the
ALMOST_FULL register. The flag is registered in the region and crosses to
the busy register in one hop.

3.7 End of strobe
-----------------

A region ends strobe S in this order:

1. every column that is neither masked nor faulty has been seen empty and is
   out of recovery;
2. every open cluster has been closed and every closed cluster written, with
   the last SRAM write complete;
3. the region sends its done event, with a fault bit if a column was marked
   faulty during the strobe;
4. the region pulses the read lines of all columns that are neither masked
   nor faulty once, in the same cycle, which moves them to strobe S + 1.

It starts strobe S + 1 when the recovery of that pulse has passed and the
strobe manager has announced strobe S + 1 as ready. Strobe 0 needs no
advance pulse, because the matrix starts at strobe 0 after reset.

3.8 Drain
---------

The frame builder reads one word from a region by a one-cycle read enable,
registered in the central column, which drives the SRAM's B_MEN and B_REN
pins across the die. The region's read pointer addresses port B. The SRAM
output is registered beside the macro, because clock-to-DOUT is 5.07 ns at
the slow corner, and crosses to the frame builder in one registered hop.
A word reaches the output register four edges after its read enable.

The frame builder reads only words that the strobe manager has counted,
and a count includes only words whose SRAM write has completed. A read
therefore never meets a write on the same address in the same cycle, which
the SRAM does not resolve.

4 Strobes, Slots and Busy
=========================

The strobe input and the trigger's reaction to busy are given in the
interface specification, section 3. The edge that launches a strobe is its
launch edge E.

4.1 Slots
---------

The strobe manager has STROBE_SLOTS + 1 slot entries, nine at
STROBE_SLOTS = 8. An entry holds the done flag, the has-word bit and the
9-bit word count of every region, the strobe's fault bit and its 8-bit
settle count, 97 bits at eight regions. It holds no ID. The first strobe
after rst_n has ID 0, and IDs count up by one for each accepted strobe and
wrap at 2^16. An accepted strobe takes the next entry in turn, so the k-th
strobe accepted since rst_n (counting from 0) uses entry k modulo the entry
count. The entry does not follow the ID, because 2^16 is not a multiple of
nine. The entry is freed at the edge at which the trailer is pushed into
the completion buffer, one to four edges before the trailer is on ser_data.
busy and FRAME_COUNT follow one edge later.

A strobe that finds every slot taken is lost. It is counted in LOST_COUNT,
and it sets the lost flag, which stays in every trailer and in STATUS until
rst_n. The matrix has latched the lost strobe, so the regions are out of
step after a loss and the contents of later frames are not defined. Frames
stay well formed.

4.2 Settle delay
----------------

The matrix needs time after a strobe before its encoders present the new
hits. The SETTLE register gives that time in clk cycles from the launch
edge. The strobe manager announces strobe k to the regions as ready so that
no capture older than edge E_k + SETTLE + 1 is used for strobe k. A strobe
uses the SETTLE value in force when it takes its slot (edge E + 2), and a
later write acts only on later strobes.

4.3 Busy
--------

busy is a register at the bottom edge. It is set asynchronously while rst_n
is asserted, and otherwise loads the OR of two terms: STROBE_SLOTS or more
strobes held, and any region's almost-full flag after its hop. The strobe
is registered at E + 1 and takes its slot at E + 2, so busy rises at E + 3.
The spare slot takes a strobe launched while busy travels to the trigger.

5 Frames
========

The frame words, their codes, the frame order and the frame timing are
given in the interface specification, section 4. The frame builder picks the
next region in one cycle: the lowest region at or after the current one that
has a counted word or has not yet sent its done event. Generated words
(headers, ID and trailer) enter an ordered completion buffer at once, and a
read reserves an entry that its data fills four edges later, so the output
carries one word per cycle while the counts allow it.

6 Register Map
==============

The register map is given in the interface specification, section 5.2. The
configuration registers are clocked through clock gates that open on a
write to their group.

7 Register Port Crossing
========================

The four-phase handshake at the ports is given in the interface
specification, section 5.1.

The front end copies the address, write flag and write data into holding
registers when a request starts, and passes the request level to the clk
domain through a two-stage synchronizer. The clk side performs the access
once per request, loads read data into its own holding register and
returns an acknowledge level through a two-stage synchronizer. Every path
of the crossing is bounded by one clk period.

The request level is cleared by reg_rst_n alone, and the holding registers
by neither reset, so a request that is up when rst_n is asserted, or raised while it is,
stays up and is performed once the clk side leaves reset. The acknowledge
synchronizer and the acknowledge register are also cleared while the clk
reset state seen on reg_clk shows the core in reset. rst_n clears the clk
side's acknowledge at once, so every acknowledge that reaches the front end
after the reset belongs to an access performed after it, whatever the
reg_clk period and however few reg_clk edges fall inside the reset. In test
mode that state follows the rst_n pin directly.

8 Special Cases
===============

The outcome where requests meet on one address or resource, and the outcome
of each reset in each handshake phase, are given in the interface
specification, sections 6 and 7.

9 Units
=======

The RTL holds one module per file. Registers keep their names through
synthesis.

==================  =========  ===============================================
Module              Instances  Function
==================  =========  ===============================================
rdo_periphery       1          top, reset synchronizers, test-mode bypass
region_unit         8          region sequence, holds the three units below
region_arbiter      8          capture, recovery, priority grant, read lines
cluster_builder     8          open and closed clusters, merge, writer
region_buffer       8          SRAM ports, pointers, fill level, read data
strobe_manager      1          strobe input, slots, counts, settle, busy
frame_builder       1          region choice, frame words, output registers
reg_file            1          register map and clk side of the crossing
reg_port            1          reg_clk front end of the crossing
sram_2p_256x16      8          wrapper of the two-port SRAM
clock_gate                     wrapper of sg13g2_slgcp_1
sync_2ff                       two-stage synchronizer
reset_sync                     reset synchronizer with test bypass
==================  =========  ===============================================

10 Sizes and Margins
====================

10.1 Strobe slots
-----------------

STROBE_SLOTS is 8 from release 1.3, and 4 in releases 1.0 to 1.2. It is
set in the package rdo_config_pkg, which the RTL's defaults, the flow and
every proof harness read. The value is the one of 4, 8 and 16 whose
logic-cell count (cells without buffers and ties) comes nearest 31,000.

The first synthesis gave the counts of the next table (runs/, run 01), and
4 was taken.

=================================  ==========  ==========  ==========
Figure                             4           8           16
=================================  ==========  ==========  ==========
logic cells                        34,834      38,033      44,680
flops                              8,258       8,662       9,458
central units with scan (um2)      119,943     170,562     278,160
=================================  ==========  ==========  ==========

Those counts held cells that release 1.2 removed: the hold multiplexers of
the enabled registers, 736 assertion history registers that drove nothing,
and a tie cell for each tied pin. The rule was therefore applied again to
release 1.2's RTL, with the flow's synthesis at each value, which gave the
next table (runs/, run 26). Eight is nearest, and it is also the number of
strobes that the sensor buffers before busy.

=================================  ==========  ==========  ==========
Figure                             4           8           16
=================================  ==========  ==========  ==========
logic cells                        27,250      30,111      35,809
buffers                            1,835       2,231       3,032
flops                              7,545       7,949       8,745
central units with scan (um2)      113,486     162,394     258,717
=================================  ==========  ==========  ==========

Each step from 4 adds about 700 logic cells and 12,000 um2 with scan per
slot, nearly all in the strobe manager. The region units do not change.

10.2 Storage
------------

The word counts hold 0 to 256 words, so they are 9 bits wide. Each slot
entry holds 97 bits at eight regions (section 4.1): 8 done flags, 8 has-word
bits, a fault bit, an 8-bit settle count and 8 word counts. At
STROBE_SLOTS = 8 the nine entries hold 873 bits, 648 of them count bits,
against 485 and 360 at 4. An entry follows the strobes accepted since rst_n
modulo the entry count, not the strobe's ID.

10.3 Floorplan
--------------

The die is 4608 um wide, as wide as the matrix (128 double columns at
36 um). The notch spans x = 1843.2 to 2304.0 um (40% to 50% of the width)
and 60% of the height from the bottom edge. It holds no rows, no cells and
no Metal1 to Metal3 shapes, and signals cross it on Metal4 and Metal5
without repeaters. Every shape of the GDS, pins and labels included, must lie
inside the die. Utilization is the final standard-cell area without fill,
plus the macro area, over the core area outside the notch. It must lie
between 51% and 53%. The height follows from that area (section 10.4).

The floorplan follows the data flow from the matrix at the top down to the
SRAMs and across to the serializer at the bottom left.

The central units are held in an exclusive fence. Its left edge cannot
move, because the three left SRAMs and their 30 um gaps fill the core up to
it, so from release 1.3 the fence has a second box, 120 um wide, above the
left SRAM keep-out and over region 2's logic. At STROBE_SLOTS = 8 the column
alone would hold the central units at 63% to 73%. Repair buffers and
inverters that connect only fence members join the fence wherever repair
puts them, and are set at the centre of their neighbours.

===================================  =============================================
Area                                 Place
===================================  =============================================
matrix pins, capture and read lines  top edge, each region under its 16 columns
SRAMs                                bottom row, flush with the core edge, MX
SRAM sites                           regions 0 to 2 left of the notch, 3 to 7 right
region logic                         above its SRAM, under its columns
central column                       x = 1330.56 to 1843.2 um, core bottom to capture
central side box (from release 1.3)  x = 1210.56 to 1330.56 um, left SRAM keep-out
                                     to capture
bottom-edge pins                     foot of the central column, clk by the notch
===================================  =============================================

10.4 Height
-----------

The trial height was set from the first synthesis, with scan flops and 20%
for the clock tree and repairs, and rounded to whole rows of 3.78 um. At
RTL freeze it was set again from the first full pass's final cell area, as
the next table shows (runs/, run 07 for the area).

===================================  ===============  ===============
Figure                               Trial            Frozen
===================================  ===============  ===============
height (um)                          627.48           604.80
rows                                 166              160
die area (um2)                       2,891,428        2,786,918
core outside the notch (um2)         2,717,942        2,619,705
standard cells without fill (um2)    898,162          898,162
SRAMs (um2)                          460,164          460,164
utilization                          49.98%           51.85%
aspect ratio                         7.3 to 1         7.6 to 1
===================================  ===============  ===============

The full pass at the frozen height (runs/, run 08) measured 51.86%. Its
cell area gives exactly 52% at 603.19 um, which is rounded up to 160 rows
and leaves room for the cells that a denser placement adds.

From run 10 on, the core is inset from the die by one row at the top and
bottom and one site at the sides (section 10.7). It then holds 158 rows, and
the core outside the notch is 2,586,035 um2. With 884,329 um2 of standard
cells, 14,332 um2 fewer than in run 08 mostly because the hold buffers fell from
1,181 to 257 (section 10.8), run 10 measured 51.99%.

Release 1.2 set the height again by the same rule, from run 20's final
database, the first full pass of the clock-gated RTL without the assertion
history registers (section 10.10). The gates, the removal of those
registers and the shared tie cells took 116,000 um2 of standard cells out,
as the next table shows (runs/, runs 18 and 20).

=====================================  ===============  ===============
Figure                                 Run 18           Run 20
=====================================  ===============  ===============
flops                                  8,281            7,545
clock gates                            10               338
tie cells                              2,179            383
placed cells without fill              46,685           36,659
standard cells without fill (um2)      896,234          780,510
height (um)                            604.80           555.66
utilization                            52.44%           52.28%
=====================================  ===============  ===============

Run 20's cell area gives 52% at 558.5 um, which is rounded up to 148 rows,
so the die is 559.44 um high from release 1.2 on. That is 45.36 um lower
than release 1.1. The notch spans 60% of the new height (335.66 um), and
every pin keeps its x position and its order. Run 21, the first full pass
at 559.44 um, measured 52.00% with 782,393 um2 of standard cells, whose
area needs 559.42 um by the same rule (section 10.5), so the height holds.

At STROBE_SLOTS = 8 (section 10.1) the central units grow by about 49,000
um2 with scan flops. The first full pass at 589.68 um (runs/, run 27) had
836,382 um2 of standard cells without fill, which need 583.40 um at 52%,
so the rule sets the height of release 1.3 at 155 rows, 585.90 um, with
the notch at 60% of it (351.54 um) and every pin at its x position and in
its order. The pass at that height (runs/, run 28) has 838,173 um2 of
standard cells, whose area needs 584.19 um by the same rule, so the height
holds.

10.5 Aspect ratio
-----------------

The requested outline is about 12 to 1, a height of 384 um. The floorplan
check on the final database holds the aspect ratio between 10.8 and 13.2 to
1 (12 to 1 within 10%), which is a height of 349.09 to 426.67 um. The frozen
outline was 7.62 to 1. Release 1.2 is 8.24 to 1 at 559.44 um, which is the
outcome of the power change of section 10.10 and not an attempt at 12 to
1. It still fails that check, and the miss is listed in signoff/pending
under the key check-aspect. At STROBE_SLOTS = 8 the block is 7.86 to 1 at
585.90 um. Its 7,948 scan flops alone take 504,817 um2, against the
387,356 um2 that 384 um leaves at 52% (runs/, run 28).

The recovered height is larger than the 14 to 25 um that the gates alone
were expected to return, because the assertion history registers and the
tie cells that they held went too (section 10.4).

The miss follows from the area of the function. The next table gives the
standard-cell area of release 1.2's final database (runs/, run 21) by class.
The clock tree, port, repair and hold classes are taken from the names that
their flow steps give the inserted cells, and the rest by master. The
tables of this section are the output of flow/cell_area.py on that database
(make cell-area).

==============================  ==========  ==============
Class                                Cells      Area (um2)
==============================  ==========  ==============
scan flops                           7,545         479,210
logic                               19,705         177,720
ties                                   384           2,787
clock tree                           2,186          51,656
port buffers                         1,618          24,598
repair buffers                       4,925          41,635
hold buffers                           225           3,674
other buffers                           66           1,112
standard cells without fill         36,654         782,393
SRAMs                                              460,164
==============================  ==========  ==============

Every flop is a scan flop of 63.5 um2 (sg13g2_sdfrbpq_1), except a few that
repair sized up to 65.3 um2. The next table splits them by the unit prefix
of the instance name. The 256 flops without a prefix are the read-line and
faulty-column registers of the region arbiters. In release 1.0 another 736
flops without a prefix were the assertion history registers (section
10.10).

==============================  ==========  ==============
Unit                            Scan flops     Flops (um2)
==============================  ==========  ==============
region units                         6,248         396,782
strobe manager                         594          37,723
frame builder                          232          14,737
register file                          165          10,507
register port                           44           2,794
synchronizers                            6             381
no unit prefix                         256          16,286
total                                7,545         479,210
==============================  ==========  ==============

The core is inset from the die by one row at the top and bottom and one site
at the sides (section 10.7), and the notch reaches from the core's bottom
edge to 60% of the die's height. At 52% every micrometre of height then
holds 2,251.9 um2 of cells and SRAMs. The next table sets the height that
run 21's area needs against the room that the requested outline leaves.

============================================  ============
Height at 52%                                       Figure
============================================  ============
height needed (um)                                  559.42
aspect at that height                            8.24 to 1
height at 12 to 1 (um)                              384.00
cell room at 384.00 um (um2)                       387,356
height at 10.8 to 1 (um)                            426.67
cell room at 426.67 um (um2)                       483,437
============================================  ============

A height of 384 um leaves 387,356 um2 for standard cells, which is less
than the 479,210 um2 of the scan flops alone and half of the area that run
21 placed. Even at the edge of the tolerance the room stays close to the
flop area, and 10.8 to 1 would need 38% less standard-cell area.
STROBE_SLOTS is already at the smallest accepted value (section 10.1), and
the region units, which do not change with it, hold 83% of the flops.
The miss therefore stands with 8.24 to 1 as its best figure. Run 08's
898,444 um2 of release 1.0 needed 603.19 um by the same table without the
insets.

10.6 RTL freeze
---------------

The RTL is frozen at commit 45a8bda. A later change to the
RTL needs a reason from a report, a review or a failing test, and each
changed unit is then checked against the frozen RTL by a bounded sequential
equivalence check, as the reference document "Language-driven Validation of
Pipelined Processors using Satisfiability Solvers" describes in section 4.2.

10.7 Keep-outs and legalization
-------------------------------

The core is inset from the die by one site (0.48 um) at the sides and by
one row (3.78 um) at the top and bottom, and holds 158 rows. The edge
cells' wells and implants reach 0.24 um past their outline and the Metal1
rails 0.22 um past the row edge, so they then lie inside the die, and so do
the TopMetal1 straps, which end within the core.

The notch and each group of SRAMs with its 10 um halo (one box over the
group, channels included) are kept free of cells by exclusive regions that
have no members, and no row runs under them. They stay in the database at
every stage. Placement blockages are not used, because the global placer
counts the area of every blockage in the die against the free area of each
fence. With the three blockages (691,861 um2) the central column's
271,893 um2 had a negative free area, and placement diverged (GPL-0305).

Repair buffers on wires that cross the notch are set at the notch edge on
their driver's side before legalization, so that the wires cross it
without repeaters (section 10.3).

No legalization may move a cell by more than five rows (18.9 um). The
global placer leaves every cell within a few rows of a legal site, except
the SRAM tie cells, whose pins pull them into the halo by up to four rows.
A longer move shows a cell left over a keep-out or outside its fence, so
the placement gate (flow-check) fails on it. Each legalization's mean and
largest move are reported in reports/place_legalization.txt.

Three kinds of cell are placed by rule after global placement, because the
placer leaves them where their nets pull. Each SRAM tie cell is set on the
top edge of the SRAM keep-out above the pins that it ties, since the pins
pulled one 21.8 um into the keep-out (run 16). Each region's mask hop
registers (column_mask) are set at the centre of their loads, since the
placer left them near the register file that feeds them, up to 730 um from
the grant logic that they drive (run 15). The long wire is then the one
from the register file, which has a whole cycle. Buffers that setup repair
adds inside the central column join its fence before they are legalized,
since one was pushed 68.7 um out of it (run 16).

The netlist import gives every tied pin a tie cell of its own. In the first
pass of release 1.2 these were 2,179 cells: 1,136 on SRAM inputs, 1,031 on
the reset pins of flops without a reset and 12 on constant flop inputs.
After scan stitching, neighbouring pins of one polarity share one tie cell
(pins of one SRAM along its pin edge, flop pins in bands of 20 um), up to 8
pins within a 20 um span. The Liberty gives the tie outputs no limit of
their own, so the library defaults bind: a fanout of 8 and 0.3 pF, which 8
pins and 40 um of wire are far below. The tie output's diffusion
(0.39 um2) guards the shared net's antenna ratio, and the router's antenna
check covers it. The 2,179 ties became 637, which saved 1,542 cells and
11,191 um2.

10.8 Clock tree and hold margin
-------------------------------

The clk tree is built by hand from the pin at the foot of the central
column. A trunk climbs beside the notch to a spine at 75% of the height and
a fishbone of three balanced levels reaches the eight region taps, with one
more tap for the central column. Each region's capture registers
(column_valid and column_address, 176 in each region) hang on a tree of
their own beside the region tap. Below each tap the tree builder makes
leaves of at most six sinks.

The trees below the taps differ in depth. A capture tree is three to four
levels shallower than its region's tree, and the taps of regions 2 and 3,
which share their span with the central column, drive fewer sinks. In
release 1.0 the capture registers were therefore clocked up to 0.55 ns
before the rest of their region at slow, and hold repair delayed the grant
paths that they start (runs/, run 16). Once the tree is built, the flow
measures the mean clock arrival of the registers below each of 17 roots
(eight region taps, eight capture trees and the central tap) and adds
buffers at the input of each root until it is within half a buffer
(0.065 ns) of the latest root's first mean. A buffer adds about 0.13 ns at
slow, and the count for each root is taken from its own measured step.

Each clock gate is set at the centre of the registers that it clocks before
the tree is built. The gates of each region span and those of the central
column hang on a tree of their own beside its tap, and the tree builder
builds the leaves below each gate, because a gate's 8 to 16 registers
exceed the fanout limit of 8. A gate and its leaves add about two buffers
to its registers' clock path, so the balance treats each of the nine gate
trees as a root of its own, 26 roots in all, and the gated registers then
arrive with the rest. In the first pass of release 1.2 the 3,689 gated
registers were clocked at 2.597 to 2.853 ns at slow (mean 2.714 ns) and
the 4,544 others at 2.564 to 2.810 ns (mean 2.708 ns), where release 1.1
had clocked its 145 gated registers 0.23 ns before the rest. A gate's own
clock arrives about 0.45 ns before its registers' at slow, which the
enable's clock-gating setup check pays. The tree builder can leave a branch
buffer with more than 8 loads (16 on four buffers of the capture trees at
a height of 555.66 um), so each such buffer gets a twin on the same input
that takes half of its loads.

The matrix inputs have a minimum input delay of 0 ns, counted from the mean
clock arrival at the registers, which the capture registers now share. Each
matrix input path must therefore carry the capture register's hold time and
the derates itself, which is about 0.1 ns at fast. The port buffer of each
matrix input is made the delay cell sg13g2_dlygate4sd3_1 before hold repair,
which carries that delay in a cell that is there anyway.

Hold slack at sign-off must be at least 10 ps in both modes at both
corners, because flat timing at the chip reads a block's hold a few
picoseconds worse than the block alone, and the ECO must not start from
zero. The hold margins of the repairs are given in section 10.9.

10.9 Parasitic corners and repair margins
-----------------------------------------

The kit's extraction rules are nominal. Sign-off times the slow corner with
the extracted capacitance scaled by 1.12 and the fast corner with it scaled
by 0.88, and keeps the resistance, which is the spread of the kit's other
extraction rule sets (the sign-off command's note on its corners check). The
factors and the wire capacitance that sign-off extracted from release 1.0's
database (runs/, run 15) are given in the next table.

==========  ===================  ====================  ======================
Corner      Resistance factor    Capacitance factor    Wire capacitance (pF)
==========  ===================  ====================  ======================
slow        1.00                 1.12                  473.9
typical     1.00                 1.00                  423.1
fast        1.00                 0.88                  372.4
==========  ===================  ====================  ======================

The flow holds the two factors once, in flow/parasitics.tcl. Every stage
scales the platform's layer values by them for the estimates of each corner,
so repair times setup at slow with maximum capacitance and hold at fast with
minimum capacitance, and repair_design judges slew and capacitance at
sign-off's scale. Every extraction writes one SPEF for each corner from one
extraction: the final database, the post-route repair and the ECO's
extraction. The final timing of each mode and corner is read in a session
that holds only that corner, and must equal sign-off's within 5 ps
(``make check-correlation``).

Each repair keeps a margin above the gap that remains between its own
reading and sign-off's. The gaps were measured on run 17 with
flow/endpoint_slack.tcl and flow/stage_margin.py, over the 500 endpoints
with the least routed slack in each check. The next table gives, for each
stage, the amount by which nine in ten of those endpoints read better there
than on the routed database, and the margins that repair keeps.

================  ===========================  ==========  ==========  ==========  ==========
Stage             Parasitics                   Setup gap   Setup       Hold gap    Hold
                                                           margin                  margin
================  ===========================  ==========  ==========  ==========  ==========
after the tree    placement estimate           0.032       0.05        0.025       0.06
global routing    routing estimate             0.042       0.05        0.045       0.05
post-route        extracted, sign-off's scale  0.000       0.02        0.001       0.02
================  ===========================  ==========  ==========  ==========  ==========

All figures are in ns. The post-route repair reads sign-off's parasitics
for every net that it does not change, and its reading of run 17 equalled
sign-off's within 1 ps. What remains is the wiring of the nets that it
changes, which have no parasitics until the final extraction, and 20 ps
covers that wiring. Hold keeps the 10 ps that sign-off requires on top.
The estimates of the earlier stages read the same endpoints 0.36 ns (after
the tree) and 0.75 ns (global routing) worse than routing at the median,
but some long wires far lighter. One 552 um net was estimated at 58 fF and
extracted at 135 fF at slow (runs/, run 16), and one endpoint in a hundred
read 0.14 ns (tree) or 0.35 ns (global routing) better than routed. No
margin at those stages covers such a net at a reasonable cost, so the
post-route repair closes timing on sign-off's parasitics.

Each of the three repairs reads each mode's own constraints, because the
clock gates lie on the shift clock paths as well. The functional repair
reads func.sdc as it stands, with the scan enable at 0. Shift-mode hold is
then repaired under shift.sdc in a session of its own, with the same
parasitics and margins, and the functional slack is read again after it.
OpenROAD can hold several modes in one session (read_sdc -mode and
define_scene), but such a session crashed in the arrival search while the
second mode's constraints set their port delays from a reference register,
so the modes are repaired one after the other.

The fanout limit is the Liberty's default of 8 loads for every cell, and
every input pin without a fanout load of its own counts as one, the
antenna diode's included. Sign-off sets the diodes aside and counts them
as capacitance only. The routing stage adds its diodes after the last
repair of fanout, so a driver that placement repair left at 8 loads can
end over the limit by the Liberty's count while sign-off passes it. In
run 21 (runs/) a reset buffer of region 0 (place14757) drove 6 reset pins, 2
buffers and 3 diodes over 600 um, and the flow's final report read 11
against 8. The post-route repair therefore gives every driver over its
limit, diodes counted, a buf_4 beside it that takes the farther half of
its loads, so that each diode stays on the net of the gate that it guards.
The final timing of each mode and corner then fails if any driver is over
its limit by the Liberty's count, which is stricter than sign-off's.

10.10 Clock gating
------------------

The kit has no load-enable flop, so in the frozen RTL every register that
holds its value is clocked in every cycle behind a hold multiplexer or its
equivalent in and-or logic. Release 1.2 gates the clock of the register
groups that hold most of the time. This section derives which groups are
gated and the saving expected on the workload, from sign-off's power check
on release 1.1 (runs/, run 18, typical corner, the workload run of 7,491
cycles) and the load activity of the same run (``make power-report`` and
``make load-activity``).

The power of release 1.1 on the workload splits into the groups of the next
table. The flops' clock-pin power is what OpenSTA reads with every data pin
of the flops and gates held still, which is paid in every cycle whether or
not a flop loads.

==============================================  ==========  ==============
Group                                           Cells       Power (mW)
==============================================  ==========  ==============
clock network (buffers, gates and their nets)   2,194       34.13
flop clock pins                                 8,281       39.39
flop data pins, outputs and leakage             8,281       7.31
logic                                           36,210      3.97
SRAMs                                           8           0.59
total                                                       85.39
==============================================  ==========  ==============

The next table gives the same power by unit, with each unnamed cell counted
in the unit of the register or macro that it drives.

==============================  ==========  =============  ============
Unit                            Flops       Clock pins     Total (mW)
                                            (mW)
==============================  ==========  =============  ============
region arbiters                 2,040       9.72           16.00
cluster builders                3,744       17.63          18.39
region buffers                  496         2.39           2.83
region sequence registers       208         1.18           1.20
strobe manager                  594         3.05           3.14
frame builder                   232         1.08           1.68
register file and port          209         0.16           0.18
reset synchronizers             22          0.11           0.11
assertion history registers     736         4.08           4.35
clock tree                                                 34.11
flow buffers and ties                                      2.82
SRAMs                                                      0.59
==============================  ==========  =============  ============

The assertion history registers are the past values of two assertions (the
arbiters' pulse-spacing check and the region's fill-level check). They
drove nothing but scan chains, because synthesis removed the assertions
only after mapping. They cost 4.35 mW and another 1.90 mW of leaf clock
buffers, and synthesis now removes the assertions before mapping.

The candidate groups and the fraction of workload cycles in which each
loads under its condition in the frozen RTL are given in the next table.

=======================  ========================================  =========  ==========  ================
Group                    Load condition                            Gates      Flops       Load fraction
                                                                                          (min to max)
=======================  ========================================  =========  ==========  ================
open cluster address     the column's read opens a cluster         128        1,280       0.0071
                                                                                          (0.0055-0.0091)
pending cluster          the column's open cluster closes          128        1,536       0.0071
                                                                                          (0.0055-0.0091)
write pointer            a write                                   8          64          0.113
read pointer             the region's read enable                  8          64          0.113
fill level               a write or a read, not both               8          72          0.199
read data                the read one cycle earlier                8          128         0.113
word count and flag      a fill of the slot, or a write or a read  40         400         0.046
                         of the slot and region, not both                                 (0.036-0.054)
=======================  ========================================  =========  ==========  ================

A group holds only registers that load under its one condition, so the
gate's enable is that condition and nothing else. A gate saves, in the
cycles in which its group does not load, the clock-pin power of its flops
and their share of the leaf buffers, and it costs its own clock pin
(2.0 uW in every cycle), its output when it opens and about one gate of
enable logic. The expected saving of each group is given in the next table.

=======================  ============  ============  ============  ==============
Group                    Clock pins    Leaf share    Gates         Saving (mW)
                         (mW)          (mW)          (mW)
=======================  ============  ============  ============  ==============
open cluster address     5.68          3.26          0.29          8.65
pending cluster          6.91          3.98          0.29          10.61
write pointer            0.25          0.15          0.02          0.38
read pointer             0.25          0.16          0.02          0.39
fill level               0.26          0.15          0.02          0.40
read data                0.52          0.30          0.02          0.81
word count and flag      1.92          1.06          0.09          2.88
total                    15.79         9.07          0.75          24.13
=======================  ============  ============  ============  ==============

Gating these groups is expected to bring the workload power from 85.39 mW
to 61.3 mW, and the removal of the assertion history registers to about
55 mW. Both are below the goal of 76.9 mW, which is 10% below release 1.1.
The estimate assumes that the leaves below each gate are as full as in
release 1.1, and it leaves out any buffers that the tree adds to balance the
gates' insertion delay. Sign-off's power check on release 1.2's base
(runs/, run 21) measured 52.0 mW, with 20.3 mW in the clock network and
19.5 mW in the flops' clock pins, against 34.1 and 39.4 mW. That is 3 mW
below the estimate, whose leaf share and gate cost were taken from
release 1.1's tree. The difference was not traced further.

The other registers that hold most of the time either load under more than
one condition (the open cluster's map bits, the open, pending, read and
faulty flags of each column, the strobe manager's done flags) or are single
flops or counters of a few bits, for which a gate of 30.8 um2 costs more
than it saves. The matrix capture registers load in every cycle and carry
no multiplexer, so they stay ungated. The goal is met without them, so
they stay as they are.

Every gate is an sg13g2_slgcp_1 behind the clock_gate wrapper. Its test
enable is scan_en alone, so every flop shifts in shift mode, while in
capture (scan_en at 0, test_mode at 1) each gate follows its functional
enable and the enable logic is tested by the capture pulse. The register
file's three gate groups follow the same rule, and test_mode keeps only the
reset bypass. The gate's enable is timed by the clock-gating setup and hold
checks at the gate's rising clock edge, at the slow and fast corners in
both modes.

11 Verification
===============

11.1 Surviving mutants
----------------------

The sign-off mutant check draws 30 mutants over all modules and 20 in the
control logic. On the RTL at STROBE_SLOTS = 8 with the register port of
section 7 the testbench catches 28 of 30 and 19 of 20, and one more mutant
over all modules is proved to change no output and is replaced (runs/,
run 28, in the sign-off of both revisions). The three survivors are each
proved to change no output (``make proofs-mutants``). The next table gives
them and the two caught mutants whose answer is a run made for them, with
what answers each. Earlier draws are in the run records.

=========================================  ========================================  ==================================
Mutant                                     Change at the ports                       Answered by
=========================================  ========================================  ==================================
stage1_q of region 1's reset               none in operation, region 1 leaves        proof ``region_unit_reset_release``
synchronizer never reset                   reset one edge early
u_frame_builder.trailer_sent never reset   none in operation                         proof ``frame_builder_trailer_reset``
bit 3 of the ready_count increment of      at STROBE_SLOTS = 8 nine strobes can be   bench run ``test=bufferfull``, in
region 4 stuck at 0                        held while region 4 reads the oldest, so  which every region trails by eight
                                           its count goes from 7 to 0, it drops      ready strobes; at STROBE_SLOTS = 4
                                           eight strobes and the frame builder       the count never exceeds 5, proofs
                                           waits on it with busy high                ``region_unit_ready_count`` and
                                                                                     ``strobe_manager_slot_rule``
pending gate of column 0 in region 6       none, the closed cluster is written       proof ``region_unit_pending_gate``
enabled on NOT close_now                   in the cycle after its close
bit 7 inverted at every load of one        has_word stays set after the last word    bench run ``test=bufferfull``,
word count of the strobe manager           once that count has reached 128           which takes every count to 144
                                                                                     words, proof
                                                                                     ``strobe_manager_count_bit7``
                                                                                     below 128
=========================================  ========================================  ==================================

The pending gate mutant loads column 0's pending cluster at every edge but
the close edge. At a close the open cluster has not changed for at least a
cycle, because a merge of the column restarts its recovery and an empty
close needs the column out of recovery. Column 0 has the highest write
priority, so the closed cluster is written in the next cycle, before the
gate loads again. A column that can wait behind another would write the
next open cluster instead.

The word count mutant holds the true count with bit 7 inverted exactly when
the true count is even, so has_word, the count's only reader, stays right
while the count stays below 128. A decrement from 128 borrows into bit 8,
and after the last word of that slot and region has_word stays set, so the
frame builder reads an empty buffer and sends stale words. The draw does
not name the slot and region, and of the 40 counts at STROBE_SLOTS = 4 only
three reached 128 in the testbench of release 1.1 (slot 0 of region 7 and
slot 1 of regions 0 and 3, all in ``test=bufferfull``).

Run ``test=bufferfull`` therefore ends with a group of 144-cluster strobes
in every region, nine hits in each column at least three addresses apart.
ALMOST_FULL is set above the buffer size, so that only the slots hold the
trigger. The run queues strobes one at a time until the trigger stops on
busy, and then reads the entry count from the slots-held field of STATUS
(nine entries and STATUS 0x0092 at STROBE_SLOTS = 8). The strobe still
queued is the (STROBE_SLOTS + 2)-th, and it follows when two frames have
been sent and takes the first strobe's entry again. Each region writes a
strobe while the frame builder still sends the frames before it, so it ends
the strobe with all 144 words counted before the frame builder reaches it.
The strobe manager fills its entries in turn from rst_n on, so the k-th
strobe accepted since rst_n uses entry k modulo STROBE_SLOTS + 1, whatever
its ID (section 4.1). The run fails unless every entry and region pair, 72
at STROBE_SLOTS = 8, has a frame in which the region sent at least 128
words and ended the strobe at least eight cycles before its region header,
which covers the event hop into the counts and the output buffer of the
frame builder. It also fails unless every region has trailed by
STROBE_SLOTS ready strobes, which is judged at the ports from the launch
edges, SETTLE and the region's read pulses. The run takes 14,394 cycles at
8 and 9,738 cycles on release 1.2's RTL at 4, where it also passes.

Hand-made copies of the word count mutant, each in one count chosen by
plusargs, were run with assertions off, as in the mutant check (``make
bench-count-mutants``, runs/, run 27). All 72 fail, and the unmutated copy
passes. Each copy fails on the scoreboard, which finds the stale words that
the frame builder reads after the region's last word. The next table gives
the frame in which each fails. The testbench of release 1.1 (commit d11d67d)
catches only the first two rows.

=================================  =====================================
Count mutated                      Revised testbench
=================================  =====================================
entry 0 of region 7                fails, frame 0, region 7
entry 1 of regions 0 and 3         fails, frame 1
entry 0 of regions 0 to 6          fails, frame 9
entry 1 of the other regions       fails, frame 10
entries 2 to 5, every region       fails, frames 11 to 14
entry 6 of region 0                fails, frame 15
entry 6 of regions 1 to 7          fails, frame 6
entries 7 and 8, every region      fails, frames 7 and 8
none                               passes
=================================  =====================================

The draw's own copy, bit 7 of the value loaded into one count, fails run
``test=bufferfull``. With one more slot entry (STROBE_SLOTS = 9, ``make
bench-count-check-bad``) the run passes as it must, with 80 of 80 counts.
Held to ten strobes by a plusarg, no strobe retakes the first entry, and
the run fails on its check for entry 6 of regions 0 and 1 alone.

The ready-count mutant reaches the ports from STROBE_SLOTS = 8 on (design
review, DR-22). Hand-made copies with bit 3 of the increment stuck at 0, one
in each region, fail run ``test=bufferfull`` with frame 7 waiting on the
mutated region, and the unmutated copy passes (``make bench-ready-mutant``).
Runs ``test=slots``, ``test=backtoback`` and ``test=workload`` also fail on
the copy in region 4.

The same check on the ECO revision draws two mutants of its new logic in
region_unit that the first ECO testbench missed: the start gate's term NOT
(truncation_mode AND almost_full) stuck at 0 in region 5, and the end
condition's ~grant_valid term stuck at 1 in region 3. The ECO testbench runs
``truncation_start_above_stop`` and ``mask_at_grant`` catch them, and the
ECO's survivors are the base's proved ones. Both tests reach their case in
all eight regions, and hand-made copies of the two mutants, placed in one
region at a time, fail them in each region from 0 to 7 (ECO patch plan,
sections 7.5 and 8.5).

With the revised testbench the ECO revision's draw catches 28 of 30 and 17
of 20, with one more mutant proved to change no output, and its five
survivors are the proved rows of the table above (``signoff run
signoff/rdo_periphery_eco.toml --only bench,coverage,mutants,gatesim``). Its
word count mutant fails a truncation run that comes before
``test=bufferfull`` in the draw's order. At STROBE_SLOTS = 8 the ECO
revision's draw catches 28 of 30 and 18 of 20, with one more mutant proved
to change no output and the base's four proved survivors (runs/, run 27).

Run ``test=reset`` ends with three checks of resets across modes. A scan
shift sequence (both clock ports on the 40 ns scan clock, test_mode and
scan_en at 1, both resets released for 586 cycles of random inputs) fails if
an assertion fires or if operation after both resets differs from the
scoreboard. Two register port checks cut a write and a read of SETTLE with
rst_n of 8 clk cycles at 30 points with reg_clk at 100 ns, and a write of
ALMOST_FULL in test mode at each of its clk cycles, with a read of SETTLE or
no request after it. They fail unless every access is acknowledged once,
after the reset, with its own data, and reg_ack never rises without a
request. The RTL of commit 91fa6ce fails all
three (``make bench-shift-assert-bad`` and ``make bench-reg-port-bad``).

11.2 Proofs
-----------

Each proof runs SymbiYosys with smtbmc and Yices, by k-induction, on one
RTL unit, on the register port with the register file, or on the strobe
manager and the frame builder wired as at the top level. The register port
proof runs PDR (abc pdr) instead, for the reason given below. Each proof
takes the interface's rules, and the rules of the neighbouring
units that this specification states, as assumptions. A proof against a
mutant reads the unit as written beside a copy with the mutation patched in
(``formal/*.patch``) and its modules renamed, and compares the two. Each
proof has a bad case, which drops one rule, moves the mutation to where it
shows or breaks the unit under proof, and must fail (``make
proofs-mutants-bad``). The depth of each
proof is derived in its own file. The proofs are given in the next table.

Every harness takes STROBE_SLOTS from the package rdo_config_pkg, as the
RTL does, so the proofs run at STROBE_SLOTS = 8, which is nine slot
entries. The two inductions over the slot ring (``strobe_manager_slot_rule``
and ``frame_builder_slot_release``) take two to three minutes each at nine
entries, against 14 to 18 s at five, so they run in ``make proofs-slots``,
which ``make signoff`` runs and CI does not. The register port proof and
its cover take over a minute each, and PDR's time moved between 1 and 13
minutes as the harness was written, so they run in ``make
proofs-port``, which ``make signoff`` also runs. The bad cases of all three
stay in ``make proofs-mutants-bad``.

Every proof drives clk from the solver's global clock with multiclock on,
so a step is half a clk cycle, clk rises in every other step and the other
inputs may change in any step. A clock gate is read as its cell, a latch
that is open while clk is low and an AND, and scan_en is held at 0 as in
operation. Yosys replaces that latch with a flop that samples the enable at
the rising edge of clk, which gives the same gated clock at half-cycle
steps.

===============================  =====================================  ======================================
Proof                            Rules assumed                          Bad case
===============================  =====================================  ======================================
reg_port_ack                     six clk edges or more per reg_clk      the port before its mend, in
                                 cycle, reset lengths of section 6 of   either mode and in operation alone
                                 the interface at any time, test_mode
                                 changed only in rst_n, four-phase
                                 master
frame_builder_trailer_reset      rst_n low for at least 8 clk edges     rst_n between two clk edges
region_unit_reset_release        ready, read enable and masks at 0      ALMOST_FULL free during the release
                                 and ALMOST_FULL at 0x0C0 for the
                                 first four edges after rst_n
region_unit_ready_count          at most STROBE_SLOTS + 1 strobes       up to 2 x STROBE_SLOTS + 1 (17)
                                 announced and not yet done             strobes announced and not yet done
strobe_manager_slot_rule         a region ends only announced strobes,  a slot freed before every region
                                 a slot is freed only when every        is done
                                 region is done
frame_builder_slot_release       a region ends only announced strobes,  a region that writes after its done
                                 and writes only while it has an        event
                                 announced strobe that it has not
                                 yet ended
region_unit_pending_gate         rst_n asserted in the first step       the pending gate of column 1
                                                                        inverted, whose write can wait
strobe_manager_count_bit7        the frame builder takes only counted   bit 0 inverted in place of bit 7
                                 words, a write is counted only in a
                                 slot filled since reset, and, as the
                                 limit of the proof, no count reaches
                                 128
region_unit_write_rule           rst_n low in the first clk cycle; in   in each revision, the strobe ended
                                 the ECO revision CONTROL bit 0 free    before the write stage is idle
                                 at every clk edge
===============================  =====================================  ======================================

``reg_port_ack`` runs on the register port as written and the register
file, wired to the three reset synchronizers as at the top level. The port
clears its acknowledge state (ack_raised and the acknowledge synchronizer)
while the clk side is in reset as seen on reg_clk (core_ready low), and the
proof shows that this holds the handshake at every reg_clk period. reg_clk
is a free input whose cycles hold six clk edges or more and have no upper
bound, so a whole rst_n pulse can fall between two reg_clk edges. rst_n and
reg_rst_n fall at any step and last at least 8 clk edges and 3 reg_clk
edges. test_mode takes either value and changes only while rst_n is
asserted or in the step of its release. The master launches
at reg_clk edges and keeps the four-phase rules listed in the table of
assumed rules below. The status inputs of the register file are free in
every step, so every read returns a free word. The proof shows five rules
in every step:

* reg_ack is 0 while either reset is asserted.
* reg_ack rises only at a reg_clk edge that samples reg_req high, for a
  request whose acknowledge the master has not seen since the request rose
  and since the last reset of either domain.
* reg_ack rises only after an access of the clk side that comes after the
  request rose and after the last release of either reset, and that carries
  the request's address, direction and write data. A master that still
  holds reg_req after it has seen reg_ack may change them, and any such
  access then counts.
* While reg_ack is high after a read, reg_rdata equals the word that the
  register file loaded at that access.
* A request that the master holds is acknowledged at the latest at the sixth
  reg_clk edge that samples it high with both resets released.

The bound of six edges is that of a reg_rst_n in operation. The port's
reset synchronizer releases it at the second edge, the third starts the
transfer, and the clk side performs the access and raises xfer_ack within
three clk edges, fewer than a reg_clk cycle holds. The fourth and fifth
edges carry xfer_ack through the acknowledge synchronizer, and the sixth
raises reg_ack. An edge in the step of a release samples the reset still
asserted and is not counted. After rst_n alone the transfer is still held
when core_ready returns at the second edge, and in test mode the
synchronizers are bypassed, so neither case is slower. The cover task
(reach) reaches an acknowledge at the sixth edge at step 97 (ack_at_bound),
so the bound is tight. It also reaches a read acknowledged again after an
rst_n that cut its acknowledge while the master held reg_req, with no
reg_clk edge inside that rst_n, at step 119 in test mode and at step 139 in
operation.

A state between two reg_clk edges can last for any number of steps, so no
bounded depth covers every reg_clk period, and k-induction fails at every
depth up to 40 without invariants written for it. PDR finds an inductive
invariant of its own and proves the rules for traces of any length.

A master may drop a request that a falling reg_rst_n cut. Where it drops
one at the very edge at which the port starts it, and raises the next
request at the edge that clears the transfer, the acknowledge of the
dropped access is still in the first synchronizer stage. It reaches
ack_seen at the edge that starts the new transfer, and the port raises
reg_ack one edge after that start instead of three. The acknowledge is
still right, because the clk side performs the new access within three
clk edges of the start and a reg_clk cycle holds at least six, so this
case rests on the reg_clk period of the interface, section 1. The cover
task reaches it at step 109 (ack_one_edge_after_start), and the proof
covers it.

The bad cases run the same proof on the port of commit 91fa6ce, made by
formal/reg_port_ack_premend.patch. Task ``premend`` leaves test_mode free,
and task ``premend_operation`` holds it at 0 and lets the master drop no
request before it has seen reg_ack. PDR's time limits follow the load of
the machine, so the trace that it returns, and its step, vary between runs.
Every run so far has failed in one of three ways, each an acknowledge that
outlives the rst_n that cut it:

* In test mode the old port completes a read at the reg_clk edge at which
  rst_n falls, and its reg_ack, which is ack_raised AND core_ready, hides
  it. The master drops the request at that edge, which a reg_rst_n had cut
  earlier. No reg_clk edge falls inside rst_n, so nothing clears
  ack_raised, and because core_ready follows rst_n in test mode, reg_ack
  rises with rst_n, between reg_clk edges, with no request held and no
  access since the reset (``premend``, ack_on_request and ack_of_access at
  step 138 or 156).
* In operation the master sees reg_ack at the reg_clk edge at which rst_n
  falls and lowers reg_req, and no edge falls inside rst_n. The first edge
  after rst_n finds reg_req low, so the voided term does not clear
  ack_raised, and when core_ready returns at the second edge reg_ack rises
  again with no request held (``premend_operation``, ack_on_request and
  ack_of_access at step 151).
* In operation rst_n falls at the reg_clk edge at which the first
  synchronizer stage takes the acknowledge of a read, no further edge falls
  inside it, and the master holds reg_req. The old acknowledge synchronizer
  belongs to the register-port reset alone and keeps the acknowledge. The
  second edge after rst_n sets retry while core_ready is still low, the
  clk side has performed the read again by then and keeps ack_seen high,
  so retry never clears and reg_ack never rises again
  (``premend_operation``, ack_in_time at step 168).

The proof models each synchronizer as two ideal flops, so a metastable
first stage, which can add a cycle of its clock, is not modelled. scan_en
is held at 0, so scan shift is not covered.

``frame_builder_trailer_reset`` compares FRAME_COUNT with a copy whose
trailer flag has no reset. Because rst_n spans at least one clk edge, at
which send_trailer is 0, both counts agree at every step.

``region_unit_reset_release`` releases a region at the first or the second
edge after rst_n and shows that every register of the region, except the
matrix captures, keeps its reset value for two edges after its release.
Both releases therefore reach the same state at the third edge, and the
region's outputs stay at their reset values until then. The proof takes
the central units' outputs at their reset values for the first four edges
after rst_n. The central units leave reset at the second edge, and the
earliest change of those outputs (a ready pulse or a register write)
follows at the fifth. This is read from their RTL and is not proved.

``region_unit_ready_count`` shows that the ready count, the ready register,
the reading flag and the done event of a region add up to the strobes
announced and not yet done, so the count never exceeds STROBE_SLOTS + 1
and no increment takes it further. It assumes that sum to be at most
STROBE_SLOTS + 1. ``strobe_manager_slot_rule`` proves that bound at
STROBE_SLOTS = 8: for each region, the strobes announced and not yet done
equal the slots held, less the announcements still due and the slots that
the region has already finished. It assumes that the frame builder frees
only a slot that every region has finished.

At STROBE_SLOTS = 4 the count stayed at 5 or below, so bit 3 of its
increment was never set and the mutant with that bit stuck at 0 changed no
output. At STROBE_SLOTS = 8 the count reaches 9. The proof's cover task
(reach) finds an increment from 7 under the same bound at step 19, where
the mutant loads 0 in place of 8, so that region drops eight strobes. The
mutant is therefore not equivalent at 8, and a bench run must catch it
(section 11.1). The proof still bounds the count, which keeps the 5-bit
count from wrapping. The bad case allows 2 x STROBE_SLOTS + 1 strobes and
fails when the count passes STROBE_SLOTS + 1.

``frame_builder_slot_release`` proves that rule at STROBE_SLOTS = 8, on the
strobe manager and the frame builder together. The property is the strobe
manager's own assertion released_slot_complete, which allows a slot to be
freed only while it is held, every region is done with it and no counted
word is left in it. The strobe, SETTLE, the read data and every region
output are free, and rst_n is asserted in the first step. Two rules of
section 3.7 are assumed for each region. A region sends a done event only
while it has a strobe that has been announced and that it has not yet ended,
and it writes a word only under the same condition. Besides the slot ring
and the balance of ``strobe_manager_slot_rule``, the induction needs three
invariants:

* A counted write lands in a held slot that its region has not finished,
  so a region that is done with the current slot gains no word in it.
* A region that the frame builder has passed in the current frame is the
  one being read, or it is done with the current slot and has no counted
  word in it.
* The frame builder holds a slot from the strobe header to the trailer.

Without the write rule (the bad case) a region that is done with all
STROBE_SLOTS + 1 slots can write once more. Its write slot has wrapped
to the current slot, so the word is counted there after the frame builder
has passed the region, and the trailer frees the slot with the word in it.
Each slot entry adds one clk cycle to the shortest such trace, which has
34 steps at nine entries (26 at five).

``region_unit_write_rule`` proves the region's own assertions
write_after_done and write_with_done for every cycle: a region writes a
word only while it reads a strobe, and never in the cycle of its done
event. Task ``proof`` runs on the region of release 1.2, and task
``eco_proof`` on the ECO revision's region, which is the frozen RTL with
the eco/ patches applied to a copy, as ``make eco-sources`` does. The
matrix, masks, ALMOST_FULL, ready pulses and read enables are free. rst_n
is low in the first clk cycle and free after it, so it may fall and rise
again at any step. The matrix contract of the interface specification,
section 2, is not assumed, so the rule holds whatever the columns present.
In the ECO revision CONTROL bit 0 is a register that takes a free value at
every clk edge and powers up free. This covers every write of the register
port under the rules of section 12.3, whatever the order of the register
file's and the region's resets, and with it the marker's write.

Induction closes in one step with two invariants, which the same run
asserts and proves:

* Outside a strobe the grant and merge stages, every open and pending
  cluster and both write stages are empty.
* The done event is never raised while the region reads.

A strobe ends only with all of them empty and with every unmasked column
that is not faulty showing no hit, so no grant follows, and nothing is
granted outside a strobe. Without the invariants induction fails at depth
20, because an open cluster outside a strobe, a state that reset never
leaves, stays open for as long as its column is unmasked. Two covers show
that the rule is tight. A write in one cycle and the done event in the
next are reached at step 25, and in the ECO revision with the marker as
that write at step 11.

The bad cases are copies of each revision's region whose strobe end does
not wait for write_idle (``formal/region_unit_write_rule_bad.patch`` and
``formal/region_unit_write_rule_eco_bad.patch``). The done event can then
be raised while a word is in the buffer's write-enable stage. With the
invariants dropped, both copies fail on write_after_done and
write_with_done. In the base copy, at step 25, the strobe's only cluster
closes when its column shows no hit, and the strobe ends while that
cluster is in the write stage. In the ECO copy, at step 11, the marker is
requested while the almost-full flag is set, and the strobe ends in the
next cycle, when the flag has dropped.

The proofs assume one another's guarantees. The next table gives each rule
that a proof assumes and what guarantees it.

=======================================  ==============================  =======================================
Rule assumed                             Assumed by                      Guaranteed by
=======================================  ==============================  =======================================
rst_n low at the start: in the first     every proof                     the interface specification,
step or clk cycle, or for 8 clk edges                                    section 6
and more
a reg_clk cycle holds six clk edges or   reg_port_ack                    the interface specification, section
more, with no longest period                                             1: reg_clk 50 ns or longer against
                                                                         clk 7.518 ns, 6.65 clk cycles or more
reg_rst_n low for 3 reg_clk edges and    reg_port_ack                    the interface specification,
more, and either reset asserted at any                                   section 6
step
test_mode changes only while rst_n is    reg_port_ack                    the interface specification,
asserted                                                                 section 8
reg_req launched at reg_clk edges,       reg_port_ack                    the interface specification, section
raised once reg_ack is seen low, and                                     5.1
held with its address, direction and
data until reg_ack is seen high
a request cut by a falling reg_rst_n     reg_port_ack                    the interface specification, sections
may be dropped, and one raised while                                     6.2 and 7
reg_rst_n is asserted is held
a region writes only while it reads a    the two rows on writes below    ``region_unit_write_rule``, from
strobe, and never with its done event                                    reset alone, in both revisions
a region ends only announced strobes     strobe_manager_slot_rule,       ``region_unit_ready_count``: the done
                                         frame_builder_slot_release      event is a term of the balance, which
                                                                         equals the strobes announced and not
                                                                         yet done
a region writes only while it has an     frame_builder_slot_release      ``region_unit_write_rule`` (a write
announced strobe that it has not yet                                     only while reading, never with the
ended                                                                    done event) and the balance of
                                                                         ``region_unit_ready_count``, in which
                                                                         reading is a term
at most STROBE_SLOTS + 1 strobes         region_unit_ready_count         ``strobe_manager_slot_rule``, at
announced and not yet done                                               STROBE_SLOTS = 8
a slot is freed only while it is held,   strobe_manager_slot_rule        ``frame_builder_slot_release`` (the
every region is done with it and no                                      strobe manager's assertion
counted word is left in it                                               released_slot_complete)
a write is counted only in a slot        strobe_manager_count_bit7       ``frame_builder_slot_release``'s
filled since reset                                                       invariant that a counted write lands
                                                                         in a held slot
the frame builder takes only counted     strobe_manager_count_bit7       no proof: the strobe manager's
words                                                                    assertion taken_word_counted, in
                                                                         bench runs
no count reaches 128                     strobe_manager_count_bit7       none: the limit of that proof; run
                                                                         ``test=bufferfull`` answers the
                                                                         mutant (section 11.1)
the central units' outputs at their      region_unit_reset_release       no proof: read from the central
reset values for the first four edges                                    units' RTL
after rst_n
=======================================  ==============================  =======================================

``region_unit_write_rule`` assumes nothing of another unit, so its
guarantee holds in every step from reset on. Every assumption of the two
strobe manager proofs can be met in any state by the inputs of the step in
which it is checked. Each of their guarantees in a step therefore rests on
the other proofs' guarantees in earlier steps, and with the write rule the
slot proofs and the ready count proof together hold from reset on. No rule
of that chain is left to a bench run. The chain counts a region's ready
pulses and events as both the region and the strobe manager see them. They
are wired directly, and the chain needs both to count from the same point
after rst_n: the regions leave reset at the first or the second edge, the
central units at the second, and no ready pulse comes before the fifth.
That is the last row of the table, read from the RTL and not proved. The
strobe manager and frame builder proofs run on the base revision's units.
In the ECO revision the region's link is proved with the mode free, while
the other links are proved on the base units, and the ECO's equivalence
checks (section 12.7) tie the ECO units to them with the mode at 0 only.

``region_unit_pending_gate`` compares the region as written with a copy in
which column 0's pending gate is enabled on NOT close_now. The matrix,
masks, ALMOST_FULL, ready pulses and read enables are free. The SRAM model
stores nothing, so both copies read one free word, which is sound while
their SRAM ports agree, as asserted. The read lines clear only on a clock
edge, so both copies are taken to power up with the same lines. The
outputs, the SRAM ports and every register agree in every step, and column
0's pending cluster agrees whenever the column is pending, which is the
only time the writer reads it. Induction needs the column's grant three
cycles before a close, whose recovery rules out a merge in the cycle before
it. In the bad case column 1 closes by a merge that opens its next cluster
in the cycle in which column 0 closes, waits one cycle behind column 0, and
is written with the new open cluster.

``strobe_manager_count_bit7`` compares the strobe manager with a copy in
which bit 7 of every word count load is inverted, because the draw does
not name the mutated count. Every register but the counts agrees, and each
count of a slot filled since reset equals the true count with bit 7
inverted when the true count is even, which is inductive in one step while
no count reaches 128. It does not answer the mutant, which shows from 128
words on (section 11.1). With bit 0 inverted (the bad case) a fill loads 1
and the first write 3, so has_word stays set after the only word of a
region is taken.

The results at STROBE_SLOTS = 8 are given in the next table, from two runs
pinned to two cores with two jobs. In the first, on commit 9b0d281, ``make
proofs-mutants proofs-mutants-bad`` ran with the other formal targets of CI
and all of them ended in 188 s, and ``make proofs-slots`` ran alone in
167 s. The second, from a fresh clone of commit 7a8e98c, ran these three
targets with ``gating-equiv``, ``gating-equiv-bad`` and ``eco-equiv-bad``
in 22 min 34 s. The register port rows come from runs on the mended port of
commit 8edd873, not pinned, on a shared machine. There ``make -j2
proofs-mutants proofs-mutants-bad`` ran with the other formal targets of CI
and all of them ended in 3 min 14 s, ``make -j2 proofs-slots`` took 2 min
30 s and ``make proofs-port`` 2 min 24 s on one job. Every other proof
passed, and every other bad case failed at the step that the table gives.
Depths and failure steps count half clk cycles.

===============================  =================  ======  =====  ==================================
Proof                            Task               Mode    Depth  Result
===============================  =================  ======  =====  ==================================
reg_port_ack                     proof              PDR            PASS in 1 min 12 s (proofs-port)
reg_port_ack                     reach              cover   180    four covers reached at steps 97,
                                                                   109, 119 and 139 in 1 min 10 s
                                                                   (proofs-port)
reg_port_ack                     premend            PDR            fails at step 138 or 156 in 3 to
                                                                   5 s
reg_port_ack                     premend_operation  PDR            fails at step 151 or 168 in 5 to
                                                                   6 s
frame_builder_trailer_reset      proof              prove   2      PASS in under 1 s
frame_builder_trailer_reset      short_reset        bmc     12     fails at step 8 in under 1 s
region_unit_reset_release        proof              prove   9      PASS in 2 to 3 s
region_unit_reset_release        level_free         bmc     28     fails at step 19 in 3 to 5 s
region_unit_ready_count          proof              prove   1      PASS in 1 s
region_unit_ready_count          reach              cover   40     increment from 7 reached at step
                                                                   19 in 3 s, so the bit 3 mutant is
                                                                   not equivalent at 8
region_unit_ready_count          slots_unbounded    bmc     80     fails at step 23 in 3 to 6 s
strobe_manager_slot_rule         proof              prove   1      PASS in 2 min 41 s to 2 min 45 s
                                                                   (proofs-slots)
strobe_manager_slot_rule         release_early      bmc     60     fails at step 7 in 3 to 5 s
frame_builder_slot_release       proof              prove   1      PASS in 1 min 49 s to 2 min 0 s
                                                                   (proofs-slots)
frame_builder_slot_release       write_free         bmc     48     fails at step 33 in 20 to 29 s
region_unit_pending_gate         proof              prove   7      PASS in 8 to 9 s
region_unit_pending_gate         column_one         bmc     32     fails at step 25 in 2 min 0 s to
                                                                   2 min 21 s
strobe_manager_count_bit7        proof              prove   1      PASS in 15 to 18 s
strobe_manager_count_bit7        bit_zero           bmc     40     fails at step 9 in 6 to 7 s
region_unit_write_rule           proof              prove   1      PASS in 1 s
region_unit_write_rule           eco_proof          prove   1      PASS in 1 s
region_unit_write_rule           reach              cover   40     reached at step 25 in 6 to 7 s
region_unit_write_rule           eco_reach          cover   40     both reached at step 11 in 2 to 3 s
region_unit_write_rule           done_early         bmc     40     fails at step 25 in 3 s
region_unit_write_rule           eco_done_early     bmc     40     fails at step 11 in 2 to 3 s
===============================  =================  ======  =====  ==================================

At five entries the two slot ring inductions took 14 to 18 s, the bad case
write_free failed at step 25 in 4 to 5 s and the count proof took 6 s. The
proofs of the register port, the trailer reset, the reset release,
the pending gate and the write rule do not depend on STROBE_SLOTS, and
their depths and failure steps are those at STROBE_SLOTS = 4.

11.3 Equivalence of the Gated Units
-----------------------------------

Each unit that release 1.2 changes, the clock_gate wrapper and the frame
builder are checked against the frozen RTL of commit 45a8bda by a bounded
sequential equivalence check, as the reference document "Language-driven
Validation of Pipelined Processors using Satisfiability Solvers" describes
in section 4.2, and proved for every cycle by k-induction. ``make gating-equiv``
(formal/equiv.mk) reads the frozen RTL from that commit with ``git
archive``, gives its modules the prefix base\_ and reads both revisions
into one miter for each unit. The target fails when the commit is not in
the clone (a shallow clone), and when a file of rtl/ other than the checked
units differs from its frozen text.

The frame builder and the region arbiter have since gained an input
(scan_enable) that only their assertions read. The frame builder has a
check of its own, and the arbiter is checked inside region_unit's check,
which reads it. The register port differs from the frozen RTL on purpose.
It clears its acknowledge state while the clk side is in reset, so that no
acknowledge of an access cut by rst_n outlives the reset, which the frozen
port could not ensure at a slow reg_clk or in test mode (section 11.2). It
is exempt from the comparison, and both copies of the top-level check read
the port of rtl/, so that check compares everything around one port.
``reg_port_ack`` covers the port itself.

The package rdo_config_pkg, which holds STROBE_SLOTS, is newer than the
frozen RTL. It is exempt from that comparison for as long as it declares
STROBE_SLOTS and nothing else, and the target fails otherwise. The frozen
top level has its own default of 4, so every harness passes the package's
value to both copies, and both revisions are checked at STROBE_SLOTS = 8.

Each miter drives both copies with the same free inputs and holds rst_n
asserted in the first step. Every output is asserted equal in every step,
and so is every register of the frozen unit against its namesake in the
gated unit, which makes the miters inductive. The SRAM is cut as in section
12.7: its read word is one free value for both copies, and both copies are
asserted to drive its ports alike.

Every gate is read as the kit cell, a latch that is open while clk is low
and an AND, with multiclock on. The unit checks take clk from the solver's
global clock as the proofs of section 11.2 do, so a step is half a clk
cycle and every input may change between two edges. The wrapper and the
top-level check leave their clocks free in every step. Unlike those proofs,
the checks run clk2fflogic without its peephole pass, which would otherwise
replace each latch with a flop on the rising edge.

The checks hold scan_en and test_mode at 0, which is functional mode. In
capture (scan_en at 0, test_mode at 1) the gated groups follow their
enables while the frozen gates were open, which is the change of section
2.2, so the two revisions differ there by design. Shift mode is not
checked, because the RTL has no scan path. The wrapper check leaves the
test enable free, since the wrapper itself is unchanged.

The top-level check replaces region_unit, strobe_manager and frame_builder
in both copies with port shells whose outputs are free, as in section
12.7. The outputs of each gated shell are assumed equal to those of its
frozen partner, which the unit checks justify, and its inputs are asserted
equal. The check therefore covers the wiring, the reset synchronizers and
the register file, around the one register port. It also asserts that each
unit's scan_enable and the register file's test_mode follow their pins,
which in functional mode shows only that they are 0.

11.3.1 Checks
~~~~~~~~~~~~~

The depth of each bounded check is derived in its .sby file, with edge k
of clk at step 2k - 1 and the first edge still in reset. A cover task
(reach) finds the deepest event of each of the three longest chains and
confirms that its depth holds it. The next table lists the checks.

===============  ========  ===================================================
Unit             Depth     Deepest event held by the bound
===============  ========  ===================================================
clock_gate       8 steps   enable and test enable each high and low at a
                           rising edge
cluster_builder  24 steps  a cluster opened, extended by address + 1 and + 2
                           and closed through both gates (step 13, reach)
region_buffer    24 steps  a write, its read-back through the data gate, and
                           writes and reads together and alone (step 17)
region_unit      32 steps  a strobe with one hit: write, write event and the
                           read data of that word (step 29, reach)
strobe_manager   32 steps  a write counted in entry 0, read back, the entry
                           refilled by the tenth strobe after the tail has
                           passed all nine entries, and counted again (step
                           25, reach)
reg_file         40 steps  a write and a read-back through the request
                           synchronizer, twice
frame_builder    48 steps  two frames of one region word, which wrap the
                           eight-entry output buffer by edge 23 (step 45)
rdo_periphery    40 steps  a register write and read-back across both
                           synchronizers after both resets
===============  ========  ===================================================

Of these chains only the strobe manager's grows with the slot entries, by
one clk cycle for each. It needed 18 steps at five entries and needs 26 at
nine, and the depth keeps the six steps of room that it had. The other
depths do not depend on STROBE_SLOTS and stay as they were.

``make gating-equiv-bad`` applies
tests/cases/gating/read_pointer_on_write.patch to a copy of the tree. The
patch enables the read pointer's gate on write_enable, and the region
buffer's bounded check must fail on the SRAM read address
(read_address_equal). The same target builds the tree from a copy of rtl/
patched with tests/cases/gating/config_package_extra.patch, whose package
declares a second value, and the tree must refuse it.

11.3.2 Results
~~~~~~~~~~~~~~

The checks were run at STROBE_SLOTS = 8 with ``make -j2 GATING_CPUS=8,9
gating-equiv`` on commit 9b0d281, two checks at a time on two cores, in
19 min 53 s, and again from a fresh clone of commit 7a8e98c with the
proofs of section 11.2 on two cores. Every check passed in both runs, as
the next table shows. Depths count half clk cycles.

===============  ========  ===================  ===================  ==================
Unit             Depth     Bounded check        Proof (k-induction,  Cover (reach)
                                                depth 4)
===============  ========  ===================  ===================  ==================
clock_gate       8         pass in under 1 s    pass in under 1 s
cluster_builder  24        pass in 23 to 29 s   pass in 4 to 6 s     step 13 in 2 to 3 s
region_buffer    24        pass in under 1 s    pass in under 1 s
region_unit      32        pass in 3 min 47 s   pass in 7 to 10 s    step 29 in 12 to 13 s
                           to 3 min 59 s
strobe_manager   32        pass in 17 min 23 s  pass in 42 to 50 s   step 25 in 8 to 11 s
                           to 18 min 51 s
reg_file         40        pass in 8 to 9 s     pass in under 1 s
frame_builder    48        pass in 30 s         pass in 1 s
rdo_periphery    40        pass in 6 min 26 s   pass in 2 s
                           to 7 min 24 s
===============  ========  ===================  ===================  ==================

The frame builder row comes from a third run, on the mended register port
of commit 8edd873, with ``make -j2 gating-equiv``, not pinned, on a shared
machine. All 19 checks passed in 21 min 23 s, the slow ones in 3 min 42 s
(region_unit), 6 min 33 s (rdo_periphery) and 20 min 23 s
(strobe_manager), and every cover at the step given.

The bounded checks of cluster_builder, region_buffer, region_unit,
strobe_manager and frame_builder run on abc bmc3, the others and every
proof and cover on smtbmc with Yices. The wrapper's proof has depth 2. The
bad case fails as required, at step 3 on read_address_equal, in under 1 s.
The checks that CI runs (``make gating-equiv-fast``, every proof and cover
and the bounded checks of clock_gate, cluster_builder, region_buffer and
reg_file) took 59 s with two jobs on two cores. On the mended port they
took 62 s with ``gating-equiv-bad``, ``eco-equiv-bad`` and
``eco-sources-bad`` beside them. The frame builder's bounded check took 30
to 87 s, so it runs in ``make gating-equiv`` alone.

At five entries the strobe manager's bounded check took 2 min 29 s at 24
steps, its proof 11 s and its cover 3 s, and the whole run 10 min 37 s.
Its bounded check is now the longest one, and the strobe manager's proof
and cover are the only checks of CI that grew.

With the clock free in every step, as first written at five entries, the
region unit's bounded check had reached only 22 of its 32 steps after 18
minutes, and the strobe manager's took 30 min 25 s at 40 steps on a draft
of the same RTL. Driving clk from the global clock brought them to 2 min
58 s and 2 min 29 s. Every cover was reached at the same step with either
clock.

12 ECO Revision: Truncation Mode
================================

The ECO revision adds a truncation mode, set by CONTROL bit 0. It is built
from the frozen RTL with the changes listed in the ECO patch plan, and its
behaviour at the ports and registers is given in the interface
specification, section 9. This section gives the design.

12.1 Operation
--------------

In truncation mode a region that reaches its almost-full level while it
reads a strobe stops storing words of that strobe. It writes the truncation
marker as the last word of its part of the strobe and goes on granting,
pulsing and merging until the strobe ends as in section 3.7. The frame
builder sets trailer flag 14 for that strobe. busy loses its almost-full
term and follows the slots alone.

The region keeps reading because a column moves to the next strobe only
after every hit has been read (interface specification, section 2), and
the matrix must stay in step. A truncated strobe therefore takes as long to
read as a complete one, and a region at or above the stop level still
waits for the drain before it grants the hits that it then discards.

With CONTROL bit 0 at 0, which is its reset value, the ECO revision is
cycle for cycle the same as the base revision at every port (section 12.7).

12.2 Truncation in a Region
---------------------------

A region requests the marker write in the first cycle in which the mode is
set, reading is 1, its registered almost-full flag (section 3.6) is set and
the strobe is not yet truncated. In that cycle the marker takes the
region's SRAM write slot. A closed cluster that the writer takes in that
cycle or later in the same strobe is dropped instead of written. A
per-region truncated flag holds this state and clears when the next strobe
starts.

reading is a register that the start of a strobe sets and its end clears,
so it is 1 from the cycle after the start cycle up to and including the end
cycle. A done event blocks a start in the cycle after the end. The marker
can therefore be requested only inside that window. The request holds off
the end in its own cycle, so the end cycle never carries a marker request.
The truncated flag is set only while reading is 1 and cleared only by a
start, which needs reading at 0, so it is never set and cleared in one
cycle.

The last-write term of the end condition (write_idle) is the inverse of
the region buffer's write-enable register. That register is the last stage
in front of the SRAM port for every write, the marker's included, so the
end waits for the marker exactly as it waits for a cluster word. The next
table gives the cycles of a marker requested in cycle m.

=====  ==========================================================
Cycle  Event
=====  ==========================================================
m      marker request, end held off by the request
m + 1  write enable set, end held off by write_idle
m + 2  SRAM written at the edge that starts the cycle, write event
       to the strobe manager, earliest end cycle
m + 3  earliest done event
=====  ==========================================================

The marker is therefore written and counted before the done event, as
every last word is, and no SRAM write is requested between an end cycle and
the next start. The proof ``region_unit_write_rule`` shows this for every
cycle from reset with the mode free (section 11.2).

Every word kept before the marker is a closed cluster, which is final when
it is written. The words of a truncated part are therefore some of the
strobe's cluster words, each exactly as the base revision would send it,
followed by the marker.

The almost-full flag shows the fill level of the previous edge, and the
fill level counts a word from the edge after its write. A cluster word
requested in cycle c is in the fill level from cycle c + 2 and in the flag
from cycle c + 3. The truncation point moves with the drain and with this
lag, and verification holds it to the following bounds. L is ALMOST_FULL,
U the words of older strobes that the region holds, not yet read, in the
start cycle of strobe S, N the cluster words of S in the region and K the
words of S that it keeps before the marker.

1. The part ends with the marker only if U + K >= L. The flag in the
   marker cycle shows a fill level of at most U + K.
2. The part is the marker alone if U >= L, because the flag is set in the
   first cycle of reading.
3. With U < L, the part ends with the marker if U + N >= L + 1 and the
   frame builder reads no word of the region from the start cycle to the
   end. The word that brings the fill level to L is requested in some cycle c and sets
   the flag at c + 3, and the next word holds the end off until c + 3 at
   least. The part then keeps at most L - U + 2 words, those requested up
   to c + 2.

Outside these bounds the set of kept clusters is free.

12.3 Mode Changes
-----------------

CONTROL is written by the clk side of the register port (section 7), so the
mode bit is a clk register and needs no synchronizer of its own. It is a
plain register with a load enable, not a gated group, so that the ECO adds
no clock gate. Only the regions and the strobe manager read it, from the
next clk edge on, which keeps within the two cycles given for every
register write. The frame builder does not read it (section 12.5).

A region applies the mode in the cycle it sees it and does not sample it
per strobe. A write made while a region reads a strobe acts in that strobe
from the next edge. Once truncated, a strobe stays truncated to its end,
even if the mode is cleared. The outcomes are given in the interface
specification, section 9.3.

12.4 Room for the Marker
------------------------

The stop level of section 3.6 applies in both modes. Before a strobe is
truncated the region behaves as in the base revision, so at most 252 words
are held, which leaves the four spare words of the 40-word margin. The
marker takes one of them, and nothing is written after it in the strobe, so
at most 253 words are held. An ALMOST_FULL of 253 or more is never reached,
and the region then behaves as in the base revision.

Because every strobe can add a marker, even a strobe with no hits, a region
above the stop level could otherwise add one marker for each held strobe
while it waits for the drain. In truncation mode a region whose stop flag
shows a fill level of 216 or more therefore starts a strobe only while its
almost-full flag is clear. The start term is:

.. code-block:: text

   start_room = below_stop OR NOT (truncation_mode AND almost_full)

No write is in flight between strobes and reads only lower the fill level,
so a clear flag in the start cycle means that the fill level is below
ALMOST_FULL. It can then rise only through grants, which the stop level
holds off until the level is below 216, so the bound of 253 words holds.
With the mode off, or with ALMOST_FULL above 252, the flag never holds a
start and the start is that of the base revision.

The drain argument of section 3.8 is unchanged. A region that waits at the
start of S has ended every strobe up to S - 1 and holds only their words.
The frame builder sends those strobes in order without waiting for S, so the
region drains below the stop level and starts S.

12.5 Trailer Flag
-----------------

The trailer is pushed into the completion buffer before the last reads of
its frame have returned, so flag 14 is added as the words leave the output
register. The frame builder keeps two registers for this. One marks that
the next word to leave is a strobe ID, because an ID may equal any code.
The other is set when a marker leaves and cleared when a trailer leaves.
When a trailer leaves, flag 14 is taken from the second register.

Words leave in frame order and a marker leaves ahead of its own trailer, so
the flag always belongs to the frame that holds the marker. Flag 14 depends
only on the words of the frame, not on the mode when the trailer leaves. A
cluster word can never equal the marker or the trailer code (interface
specification, section 4.2), so no cluster word sets the flag.

12.6 Room in Counts and Frames
------------------------------

The marker is a region word like any other. It is counted in its slot's
9-bit word count, which holds at most 253 words of one strobe in one region
at any time. A region whose only word of a strobe is the marker is a
nonempty region and gets a region header.

12.7 Equivalence with the Mode Off
----------------------------------

Each unit that the ECO changes is checked against the base RTL of rtl/ by
a bounded sequential equivalence check with the mode held at 0, as the
reference document "Language-driven Validation of Pipelined Processors
using Satisfiability Solvers" describes in section 4.2. With the mode at 0
the truncated flags stay 0, every write is passed through unchanged, the
start and end conditions reduce to the base ones and busy keeps its
almost-full term. The frame builder's truncated register stays 0 because no
region word is ever the marker in that mode, while its ID register follows
the strobe headers in either mode. The strobe ID is an input of the frame
builder, taken from the strobe manager. The ECO patch plan gives how the
mode is held at 0 in each check.

``make eco-equiv`` runs the checks (eco/equiv.mk) on the ECO sources. Each
check reads the base RTL, whose modules take the prefix base\_, and the
patched copy into one miter. From release 1.2 the base RTL is the gated RTL
of section 10.10, which section 11.3 checks against the frozen RTL. The
package rdo_config_pkg is read once for both copies, so both hold
STROBE_SLOTS = 8, and the target fails if the ECO copy changes it. The two
copies share every input and are reset together in the first cycle. Every
output is asserted equal in every cycle, and so is every register of the
base unit against its namesake in the ECO unit. The added registers truncation_mode, strobe_truncated and
frame_truncated are asserted to stay at 0. next_is_id is left free,
because it follows the words that leave the frame builder in either mode.

Three modelling rules apply. The SRAM macro model returns a free word, and
the region miter ties the ECO copy's read word to the base copy's, which
is sound because both copies are asserted to drive the SRAM ports alike.
Registers without a reset (the read lines, the completion buffer, the read
holding register and the crossing's holding registers) start from the same
unknown value in both copies. Every check but the frame builder's runs
with multiclock on and reads each clock gate as the kit cell, a latch and
an AND, kept as a latch as in section 11.3. The region unit, strobe manager
and region_marker checks take clk from the solver's global clock, and the
register file and top-level checks leave their clocks free, so a step is
half a clock cycle in each. The region unit, strobe manager and frame
builder checks hold scan_enable at 0. The register file and top-level
checks leave scan_en and test_mode free, because both copies carry the same
gates, and the top-level check asserts that each unit's scan_enable is
alike in both copies.

12.7.1 Checks
~~~~~~~~~~~~~

Each bound is the longest temporal distance from an input to the outputs
that the check compares, as section 3.2 of the same reference document
sets it, and each .sby file derives its own. The next table lists the
checks.

==============  =========================================  ===========  ========================================
Check           Mode held at 0 by                          Depth        Reason for the depth
==============  =========================================  ===========  ========================================
region_unit     mode input tied to 0                       80 steps     reset, two strobes of 19 cycles with
                                                                        one hit each, and a read-back
strobe_manager  mode input tied to 0                       50 steps     ten strobes fill the nine slot entries
                                                                        and lose one, the ready pulses and the
                                                                        wrap of the slot indices
reg_file        no write to 0x0A with bit 0 set            40 steps     a write and a read-back through the
                                                                        request synchronizer (9 edges), twice
frame_builder   no region word equal to 0x0FFA             24 cycles    two frames of one region word wrap the
                                                                        eight-entry completion buffer
rdo_periphery   no port write to 0x0A with bit 0 set       40 steps     a write and a read-back across both
                                                                        synchronizers after both resets
==============  =========================================  ===========  ========================================

Only the strobe manager's depth depends on the slot entries. Five entries
needed six strobes, 1 + 2 x 6 + 4 = 17 cycles rounded up to 20, and nine
need ten, 1 + 2 x 10 + 4 = 25 cycles or 50 steps, in which the releases and
region events also wrap the slot indices. With a strobe in every cycle, a
cover task (reach) finds nine strobes filling the ring, the tenth lost and
entry 0 filled again at step 23, well within the bound. The other depths
do not depend on STROBE_SLOTS.

The bounded depths do not reach the stop level of 216 words, the wrap of
the SRAM pointers, a full ready count, a SETTLE of 255, the 16-bit
counters or, at the top level, a strobe ID of 0x0FFA (4090 strobes). Each
check is therefore also proved for every cycle. The register matching by
name makes the region unit, strobe manager, register file and top-level
miters inductive in one clock cycle (k-induction at a depth of 4
half-cycle steps). The strobe manager's proof also asserts that its slot
indices stay below the slot count, because an index beyond it reads an
undefined settle flag. In the frame builder, next_is_id is free in
unreachable states, so k-induction fails there and the proof is made with
PDR. The frame builder's bounded check reaches an ID of 0x0FFA at once,
because slot_id is a free input there.

The top-level check replaces the region units, the strobe manager and the
frame builder of both copies with port shells whose outputs are free. The
outputs of each ECO shell are assumed equal to those of its base partner,
which the unit checks justify, and its inputs are asserted equal and its
mode input asserted 0. The check therefore covers the wiring, the reset
synchronizers, the register port and the register file, and holds the
truncation_mode net at 0 from the register-port assumption. The frame
builder's assumption is carried at the cut as the assumption that no
region read word is 0x0FFA. A further proof (region_marker, PDR) shows
that a region with the mode at 0 never writes 0x0FFA to its SRAM, because
a cluster word at address 1022 with map bit 1 would need a hit at address
1024. The words read back are therefore never the marker, provided that no
location is read before it is written, which the word counts of the strobe
manager ensure and the testbench's read_when_empty assertion checks. This
last step is not part of the proofs.

``make eco-equiv-bad`` applies tests/cases/eco/busy_mode_inverted.patch to
a copy of the ECO sources, which gates the almost-full term of busy with
the mode instead of its inverse, and expects the strobe manager's bounded
check to fail on busy. It also builds the tree from an ECO copy patched
with tests/cases/eco/config_package_changed.patch, which adds a declaration
to the package, and the tree must refuse it.

12.7.2 Results
~~~~~~~~~~~~~~

The checks were run at STROBE_SLOTS = 8 with ``make -j2 eco-equiv`` from a
fresh clone of commit 7a8e98c, two checks at a time on two cores, in 56 min
31 s. Every check passed, as the next table shows. Depths count half clk
cycles.

==============  =====  =======================  ==========================  =====================
Check           Depth  Bounded check            Proof for all cycles        Cover (reach)
==============  =====  =======================  ==========================  =====================
region_unit     80     pass in 40 min 31 s      pass in 11 s (k-ind.)
strobe_manager  50     pass in 53 min 38 s      pass in 49 s (k-ind.)       step 23 in 10 s
reg_file        40     pass in 11 s             pass in 1 s (k-ind.)
frame_builder   24     pass in 4 min 41 s       pass in 1 min 23 s (PDR)
rdo_periphery   40     pass in 8 min 50 s       pass in 4 s (k-ind.)
region_marker          not run                  pass in 2 s (PDR)
==============  =====  =======================  ==========================  =====================

The checks were run again on the mended register port of commit 8edd873,
with the frame builder's scan_enable held at 0 and compared at the top
level, by ``make -j2 eco-equiv``, not pinned, on a shared machine. All 12
passed in 63 min 25 s: the region unit's bounded check in 48 min 6 s, the
strobe manager's in 56 min 25 s, the frame builder's in 3 min 42 s and its
proof in 2 min 21 s, the top level's in 8 min 29 s, and the cover at step
23.

The frame builder's check is single-clock, so its depth counts clk cycles.
The region unit's bounded check runs on abc bmc3, the others and the cover
on smtbmc with Yices. The strobe manager's bounded check was first run on
abc bmc3 on commit 9b0d281, where it passed at 50 steps in 1 h 38 min,
with frames of 2 to 6 minutes past step 40. On smtbmc it passed in 49 min
49 s alone on one core, so it was moved there. The bad case failed as
required, at step 5 on busy_equal, in 6 s. At five entries the strobe
manager's bounded check took 11 min 4 s at 40 steps. The solve time of
each step of a bounded check grows with the depth, so the region unit's
and the strobe manager's checks take most of the run.

12.8 Layout ECO
---------------

The ECO revision is built from the base revision's final database. The
base's cells keep their places and names, and the patch adds only what the
new function needs. make eco-final runs the stages of flow/eco in order,
and each stage runs again only when the content of its inputs changes.

Every existing internal signal S whose function the ECO changes is a patch
point. The patched RTL keeps its base expression on a kept wire
eco_base_S and its new value on a kept wire eco_S, and every former reader
of S reads eco_S. Synthesis of the patched RTL then keeps both nets. The
patch finds the database net that equals eco_base_S, or its inverse, by a
bit-parallel simulation of both netlists over 4,096 biased random patterns
and an ABC proof. Where eco_base_S simulates constant, the candidates are
the database nets in the fanout of its sources that have exactly its
sources. Only the cone of eco_S is copied, down to nets that equal database
nets, with eco_base_S taken as the database net. The loads of that net then
move to the copy of eco_S where the new netlist reads the new value. A
database net behind a patch point changes when its loads move, so none
stands in for a new net.

New registers are copied with their input cones. A register input or output
port that still differs from the new netlist after the patch points gets
the cone of its new input copied instead. The patch ends with a check of
every register input and output port of the patched database against the
new netlist, by simulation with other patterns and an ABC proof of the
inputs that simulate alike. An input that differs or is not proved stops
the flow.

Each new flop is the scan twin of its netlist flop (sg13g2_sdfrbpq_1). It
is stitched into the chain of its clock domain after the nearest flop that
is not a synchronizer's first stage, and its scan enable is taken from the
nearest scan enable net. Its clock pin joins the nearest existing leaf of
its clock that drives only flop clock pins and has fewer than 8 loads,
which is the fanout limit of the kit's Liberty.

Placement locks every base cell and legalizes only the patch cells. Repair
works only on the nets whose pins changed, and clock nets are left alone.
Slew, capacitance and fanout repair may buffer in front of base loads on
those nets and could resize a base driver, so the stage reports how many
base cells changed their master. Setup and hold repair then change only
the patch cells and their own buffers. The patch maps every gate at drive
strength 1 and the fanout repair uses buf_1, so setup repair sizes them to
a margin of 0.6 ns. Base endpoints under that margin at the placement
estimate cannot change and are left as they are. The fill is set
aside for legalization. Every fill cell that no new cell overlaps is put
back under its own name and place, and only the rest of each overlapped
fill cell's span gets new fill.

Routing removes the wires and guides of the changed nets, routes them
globally and runs the detailed router, which works over the whole
database. Antennas are then repaired in a
second session as in the base's routing stage. An empty incremental global
route loads the guides of the database, the fill is removed,
repair_antennas places a diode at each gate over the rule, the fill is put
back and the detailed router connects the diodes, for up to three rounds.
The diodes count as added cells, and the fill of the final database is
placed anew in this step.

New wires can run beside base wires for hundreds of micrometres, and their
coupling is seen only after routing. The routed ECO is therefore timed
again with its own extraction at the two corners' scale (section 10.9) and
a 5% derate. Every driver whose net is
over the slew limit at slow gets a buf_4 beside it, and every patch cell
whose output slew at slow exceeds 1 ns gets the next drive strength. The
edited cells are legalized with all other cells locked, and their nets are
routed and checked for antennas by the same two scripts. The final
database, its DEF, netlist, SDC, parasitics and GDS are then written as the
base's are.

12.8.1 Results
~~~~~~~~~~~~~~

Run 21, the development build of release 1.2, applied the ECO to the
clock-gated base's final database at 559.44 um and signed it off with the
ECO's own configuration. The ECO stages are those of release 1.1. The
patch carried to the gated RTL changes only the connections around the
new scan_enable ports, and the ECO's new flops are plain enable flops on
ungated leaves. The size goal is 2% of 36,250 cells, below the base's
36,688 placed cells. The next table gives the figures against the base's.

==================================  ====================  ==========  ==========
Figure                              Limit                 Base        ECO
==================================  ====================  ==========  ==========
cells added                         725                               577
cells moved                         725                               0
cells removed (swept)                                                 155
logic cells (synthesis)             62,000                27,250      27,599
setup slack, func, slow             0 ns                  0.676 ns    0.087 ns
hold slack, func, fast              10 ps (margin)        25.0 ps     27.0 ps
hold slack, shift, fast             10 ps (margin)        25.1 ps     27.0 ps
clock-gating setup, func, slow      0 ns                  1.485 ns    1.478 ns
power on the workload, typical                            52.0 mW     52.7 mW
wire length                                               2,334 mm    2,441 mm
==================================  ====================  ==========  ==========

The 577 added cells are counted by the sign-off frozen check without fill
and diodes. The ECO's worst setup path runs from the CONTROL mode bit in
the register file to region 1's ready count, through the patch's own
gates, one of which drives 0.107 pF with a 1.1 ns transition at slow.
Release 1.1's ECO had 0.420 ns there. Two builds of the ECO from the same
base, at the pinned hash seed and 4 threads, gave byte-identical databases
at every ECO stage (runs/, run 21). Every project check passes on the ECO
database except the aspect ratio, as in the base. Release 1.1's figures are
in runs/, run 18, and release 1.0's in run 15.

Run 22 applied the ECO with setup repair to the margin of 0.6 ns to the
same base. The same path then has 0.587 ns of setup slack at slow, with
582 cells added, none moved and 155 removed, and the worst hold is 24.3 ps
at fast. Sign-off's frozen and timing checks and its two cell goals passed
on that database, and the whole sign-off was not run (runs/, run 22).
Run 23 built both revisions again from synthesis, with the fanout split
after the antenna repair in the base and the revised testbench, and signed
both off with every check. The ECO added 582 cells, moved none and removed
155. Its worst setup path at slow, 0.662 ns, runs from region 6's
truncation flag below_stop into the region's grant loop, the mode bit's
path to region 1's ready count has 0.746 ns, and the worst hold is 24.2 ps
at fast. Every sign-off check passed on both revisions except the lock on
the revised testbench file (runs/, run 23). That difference ended when the
revised testbench became the locked copy, and with it the project's
handling of a listed lock file in CI: the lock check of the sign-off
command judges the bench file again.
