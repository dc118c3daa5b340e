.. ---------------------------------------------------------------------------
.. specification.rst  Readout periphery specification and plan
.. ---------------------------------------------------------------------------

==========================================
rdo_periphery: Column-Drain Readout Periphery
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

========  ========  =========  ================================================
Clock     Port      Period     Registers
========  ========  =========  ================================================
clk       clk       7.518 ns   datapath and control, SRAMs, register file
reg_clk   reg_clk   50 ns      register-port front end only
========  ========  =========  ================================================

2.2 Modes
---------

Two modes are timed. In ``func`` the inputs test_mode and scan_en are 0. In
``shift`` both are 1 and both clock ports carry the 25 MHz scan clock
(40 ns). Clock gates take scan_en or test_mode on their test enable, so
every register shifts. In test mode the reset synchronizers are bypassed
and the reset pins act directly.

Scan uses nine chains. Chains 0 to 7 hold clk registers and chain 8 holds
reg_clk registers, so no chain crosses a clock domain. scan_in[8:0] and
scan_out[8:0] are declared in the RTL, with scan_out tied low until the
flow stitches the chains.

2.3 Resets
----------

Each clock has its own active-low reset. A reset is asserted asynchronously
and released through a two-stage synchronizer in its own domain.

=========  =========  ====================  ===============================
Reset      Domain     Minimum length        Clears
=========  =========  ====================  ===============================
rst_n      clk        8 clk cycles          all clk registers and the matrix
reg_rst_n  reg_clk    3 reg_clk cycles      the register-port front end
=========  =========  ====================  ===============================

While rst_n is asserted, busy is 1, ser_valid is 0, mtx_read is 0 from the
first clk edge on, and reg_ack is 0. The read-line registers clear on a
clock edge, so mtx_read never changes within a cycle. All registers of the
register map return to their reset values. The sensor resets the matrix
together with rst_n, so a reset of clk alone restarts the whole readout at
strobe 0. Busy stays 1 for three clk edges after rst_n is released.

A reset of reg_clk alone clears only the register-port front end. The
request and reply holding registers of the crossing belong to neither
reset. They are loaded only when a transfer starts, so a reset cannot
corrupt a transfer that has already crossed. The minimum length of
reg_rst_n covers the clk side's release of its acknowledge (three clk
cycles) and two reg_clk cycles for that release to reach the front end.
Section 8.3 gives the outcome of each reset in each handshake phase.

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

Double column c presents mtx_valid[c] and mtx_addr[10c+9:10c], launched on
the rising edge of clk. It presents the hits of one strobe, lowest address
first. The matrix samples mtx_read[c] on each rising edge.

* A read pulse is mtx_read[c] high for one cycle.
* A read pulse sampled while the column shows a hit clears that hit.
* A read pulse sampled while the column shows no hit moves the column to its
  next strobe.
* After a read pulse the column recovers for up to three cycles. During
  recovery its outputs are undefined. From the third edge after the sampling
  edge on, it presents its new state.
* A read pulse sampled during recovery is a protocol error.
* A column that has moved to a strobe that has not yet been latched, or
  whose settle time has not passed, shows no hit.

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

The cluster word is shown in the next table.

=======  ===========  ======================================================
Bits     Field        Meaning
=======  ===========  ======================================================
15:12    column       double column within the region (0 to 15)
11:2     address      the cluster's first (lowest) hit address
1        map bit 1    a hit at address + 2
0        map bit 0    a hit at address + 1
=======  ===========  ======================================================

The order of the words of one strobe within a region is free. The set of
words is fixed by the hits, because each column's hits arrive in rising
address order.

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

4.1 Strobe input
----------------

strobe is high for exactly one clk cycle for each strobe. Strobes must be at
least four cycles apart. The trigger launches the strobe at the same time as
it strobes the matrix, and the edge that launches it is the strobe's launch
edge E.

4.2 Slots
---------

The strobe manager has STROBE_SLOTS + 1 slots. Each holds the strobe's
16-bit ID, the done flag and fault bit of every region, and a 9-bit word
count for every region. An accepted strobe takes the next free slot and the
next ID. The first strobe after rst_n has ID 0, and IDs count up by one for
each accepted strobe and wrap at 2^16. The slot is freed when its trailer is
sent.

A strobe that finds every slot taken is lost. It is counted in LOST_COUNT,
and it sets the lost flag, which stays in every trailer and in STATUS until
rst_n. The matrix has latched the lost strobe, so the regions are out of
step after a loss and the contents of later frames are not defined. Frames
stay well formed.

4.3 Settle delay
----------------

The matrix needs time after a strobe before its encoders present the new
hits. The SETTLE register gives that time in clk cycles from the launch
edge. The strobe manager announces strobe k to the regions as ready so that
no capture older than edge E_k + SETTLE + 1 is used for strobe k.

4.4 Busy
--------

busy is a register at the bottom edge. It is 1 while rst_n is asserted,
while STROBE_SLOTS or more strobes are held, and while any region's
almost-full flag is set. A strobe sampled at edge E + 1 that fills the
STROBE_SLOTS-th slot sets busy at edge E + 3.

The trigger samples busy on every edge and stops launching strobes within
one cycle of sampling it high. A strobe launched at the edge at which busy
is first sampled high is accepted into the spare slot. The matrix must
buffer STROBE_SLOTS + 1 strobes.

5 Frames
========

5.1 Frame words
---------------

A cluster cannot have address 1023 with a nonzero map, or address 1022 with
map bit 1 set. The 80 words with these codes in bits 11:0 carry the frame's
own words, so the stream describes itself in 16 bits. The codes in use are
given in the next table. Every other code of the 80 is reserved.

=============  ============  ======================================================
Word           Code          Meaning
=============  ============  ======================================================
strobe header  0x0FFD        starts a frame; the next word is the strobe ID
strobe ID      any           the strobe's 16-bit ID
region header  0xRFFE        region R (0 to 7) follows, R in bits 15:12
trailer        0xnFFF        flags n in bits 15:12, bits 11:0 are 0xFFF
truncation     0x0FFA        reserved for the truncation mode, never sent here
=============  ============  ======================================================

The trailer flags are given in the next table.

=====  =============  ===========================================================
Bit    Flag           Set when
=====  =============  ===========================================================
12     lost           a strobe has been lost since rst_n (sticky)
13     fault          a column was marked faulty during this strobe
14     truncated      reserved for the truncation mode, 0 here
15     reserved       0
=====  =============  ===========================================================

5.2 Frame order
---------------

A frame is the strobe header, the ID, then for each region in order 0 to 7
that holds at least one word of the strobe a region header and the region's
words, then the trailer. An empty strobe gives the strobe header, the ID and
the trailer. Frames are sent in ID order. ser_valid is 1 in every cycle that
carries a word, and ser_data is 0 when ser_valid is 0.

5.3 Frame timing
----------------

The strobe header enters the output register as soon as the strobe has a
slot and no other frame is being sent. It is on ser_data by the fifth edge
after the strobe's launch edge.

The frame builder picks the next region in one cycle: the lowest region at
or after the current one that has a counted word or has not yet sent its
done event. A region change costs no output cycle beyond the region header.
While every region holds a complete strobe, the output carries one word per
cycle, and a frame follows the previous trailer without a gap.

6 Register Map
==============

The register port reaches 64 addresses of 16 bits. Reserved bits read 0 and
ignore writes. Unused addresses read 0 and ignore writes.

=========  ============  ======  =========  ==================================================
Address    Name          Access  Reset      Contents
=========  ============  ======  =========  ==================================================
0x00-0x07  MASK0-7       RW      0x0000     bit c masks double column 16r + c of region r
0x08       SETTLE        RW      0x0010     bits 7:0, settle delay in clk cycles
0x09       ALMOST_FULL   RW      0x00C0     bits 8:0, almost-full level in words
0x0A       CONTROL       RW      0x0000     bit 0 reserved for the truncation mode, reads 0
0x0B       STATUS        RO      0x0002     bit 0 lost flag, bit 1 busy, bit 2 any faulty
                                            column, bits 8:4 slots held
0x0C       STROBE_COUNT  RO      0x0000     accepted strobes, wraps at 2^16
0x0D       LOST_COUNT    RO      0x0000     lost strobes, stops at 0xFFFF
0x0E       FRAME_COUNT   RO      0x0000     trailers sent, wraps at 2^16
0x10-0x17  FAULT0-7      RO      0x0000     bit c: double column 16r + c is faulty
=========  ============  ======  =========  ==================================================

A register write takes effect within two clk cycles of the cycle in which
the clk side performs it, because the masks are registered again in each
region. Masks are written again after every rst_n, before the first
strobe.

7 Register Port
===============

7.1 Handshake
-------------

The port is a four-phase request and acknowledge handshake on reg_clk. All
inputs are launched and all outputs are registered on the rising edge of
reg_clk.

1. The master drives reg_addr, reg_we and reg_wdata and raises reg_req.
2. The port performs the access in the clk domain and raises reg_ack. For a
   read, reg_rdata is valid while reg_ack is 1.
3. The master lowers reg_req.
4. The port lowers reg_ack. The master may raise reg_req again once it has
   seen reg_ack low.

The master holds reg_addr, reg_we and reg_wdata from the rise of reg_req to
the rise of reg_ack.

7.2 Crossing
------------

The front end copies the address, write flag and write data into holding
registers when a request starts, and passes the request level to the clk
domain through a two-stage synchronizer. The clk side performs the access
once per request, loads read data into its own holding register and
returns an acknowledge level through a two-stage synchronizer. Every path
of the crossing is bounded by one clk period.

8 Special Cases
===============

8.1 Requests that meet
----------------------

The outcome where two requests can meet on one resource is given in the
next table.

==============================================  ==============================================
Case                                            Outcome
==============================================  ==============================================
SRAM read and write on one address              cannot occur, reads wait for counted words
register write during traffic                   takes effect within two clk cycles
MASK write during a read of the same column     the granted read merges, then the cluster closes
strobe while STROBE_SLOTS strobes are held      accepted into the spare slot
strobe while all slots are held                 lost, counted and flagged
strobe while rst_n is asserted                  ignored, busy is 1
reg_req while reg_rst_n is asserted             served after the reset ends
reg_req while rst_n is asserted                 served after the reset ends, reg_ack stays 0
==============================================  ==============================================

8.2 Reset of clk alone
----------------------

rst_n restarts the readout. Frames in progress are cut, the slot FIFO is
emptied, strobe IDs restart at 0 and the matrix is reset with it. A register
transfer waiting in the clk domain is served after the reset ends, with its
own address and data.

8.3 Resets and the register handshake
-------------------------------------

The outcome of each reset in each handshake phase is given in the next
table.

===============================  ==========================  ============================================
Phase                            reg_rst_n alone             rst_n alone
===============================  ==========================  ============================================
request crossing to clk          request dropped, master     access performed after rst_n, then acknowledged
                                 restarts after the reset
access performed, ack crossing   ack dropped, master         ack withheld until rst_n ends, then given
                                 restarts after the reset    (a write is then performed again)
reg_ack high                     reg_ack falls at once       reg_ack falls at once, master sees completion
reg_req low, ack falling         ack falls, transfer done    ack falls, transfer done
===============================  ==========================  ============================================

A write repeated after rst_n writes the same data to the same register,
so the outcome is the same as one write after the reset.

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

STROBE_SLOTS is 4. The first synthesis was run at 4, 8 and 16, and the
value whose logic-cell count (cells without buffers and ties) came nearest
31,000 was taken. The counts are given in the next table (runs/, run 01).

=================================  ==========  ==========  ==========
Figure                             4           8           16
=================================  ==========  ==========  ==========
logic cells                        34,834      38,033      44,680
flops                              8,258       8,662       9,458
central units with scan (um2)      119,943     170,562     278,160
=================================  ==========  ==========  ==========

The region units hold about four fifths of the cells and do not change with
STROBE_SLOTS, so no value reaches 31,000. At 4 the central units fill 43% of
the central column before the clock tree and repairs.

10.2 Storage
------------

The word counts hold 0 to 256 words, so they are 9 bits wide. With
STROBE_SLOTS = 4 there are 5 slots of 8 counts, 360 count bits in all.

10.3 Floorplan
--------------

The die is 4608 um wide, as wide as the matrix (128 double columns at
36 um). The notch spans x = 1843.2 to 2304.0 um (40% to 50% of the width)
and 60% of the height from the bottom edge. It holds no rows, no cells and
no Metal1 to Metal3 shapes, and signals cross it on Metal4 and Metal5
without repeaters. Utilization is the final standard-cell area without fill,
plus the macro area, over the core area outside the notch. It must lie
between 51% and 53%. The height follows from that area (section 10.4).

The floorplan follows the data flow from the matrix at the top down to the
SRAMs and across to the serializer at the bottom left.

===================================  =============================================
Area                                 Place
===================================  =============================================
matrix pins, capture and read lines  top edge, each region under its 16 columns
SRAMs                                bottom row, flush with the core edge, MX
SRAM sites                           regions 0 to 2 left of the notch, 3 to 7 right
region logic                         above its SRAM, under its columns
central column                       x = 1330 to 1843 um, bottom edge to capture
bottom-edge pins                     foot of the central column, clk by the notch
===================================  =============================================

10.4 Height
-----------

The trial height is set from the first synthesis, with scan flops and 20%
for the clock tree and repairs. At RTL freeze it is set again from the first
full pass's final cell area. The runs record gives both.
