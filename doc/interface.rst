.. ---------------------------------------------------------------------------
.. interface.rst  Behaviour at the ports and registers
.. ---------------------------------------------------------------------------

==========================================
rdo_periphery: Interface Specification
==========================================

1 Ports
=======

The block has the ports in the next table. Port delays are given against
the mean clock arrival at the registers. The matrix ports stand on the top
edge in the 36 um slot of their double column, and every other port stands
on the bottom edge at the foot of the central column.

=======================  ===  =======  =========  ======================================
Port                     Dir  Clock    Budget     Function
=======================  ===  =======  =========  ======================================
clk                      in            7.518 ns   core clock
rst_n                    in            async      core reset, active low
reg_clk                  in            async      register-port clock, 50 ns or longer
reg_rst_n                in            async      register-port reset, active low
mtx_valid[127:0]         in   clk      4.1 ns     double column c shows a hit
mtx_addr[1279:0]         in   clk      4.1 ns     hit address of column c at [10c+9:10c]
mtx_read[127:0]          out  clk      3.8 ns     read pulse of column c
ser_data[15:0]           out  clk      3.0 ns     frame word
ser_valid                out  clk      3.0 ns     ser_data carries a word
strobe                   in   clk      3.4 ns     strobe pulse from the trigger
busy                     out  clk      3.4 ns     no further strobe may be launched
reg_req                  in   reg_clk  22 ns      register request
reg_we                   in   reg_clk  22 ns      write (1) or read (0)
reg_addr[5:0]            in   reg_clk  22 ns      register address
reg_wdata[15:0]          in   reg_clk  22 ns      write data
reg_ack                  out  reg_clk  22 ns      register acknowledge
reg_rdata[15:0]          out  reg_clk  22 ns      read data
test_mode                in            static     test mode, 0 in operation
scan_en                  in            static     scan shift enable, 0 in operation
scan_in[8:0]             in            10 ns      scan chain inputs (shift mode)
scan_out[8:0]            out           10 ns      scan chain outputs (shift mode)
=======================  ===  =======  =========  ======================================

2 Matrix
========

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

The periphery never sends a column two read pulses less than six cycles
apart (rdo_periphery specification, section 3.2). The read line of a masked or faulty
column stays low.

3 Trigger
=========

strobe is high for exactly one clk cycle for each strobe. Strobes must be at
least four cycles apart. The trigger launches the strobe at the same time as
it strobes the matrix, and the edge that launches it is the strobe's launch
edge E.

The trigger samples busy on every edge and stops launching strobes within
one cycle of sampling it high. A strobe launched at the edge at which busy
is first sampled high is accepted into the spare slot. The matrix must
buffer STROBE_SLOTS + 1 strobes. STROBE_SLOTS is 8 from release 1.3 (4 up to
release 1.2), so busy rises once eight strobes are held and the matrix must
buffer nine.

busy is 1 while rst_n is asserted, while STROBE_SLOTS strobes are held and
while any region's buffer is at or above its almost-full level. In the ECO
revision with CONTROL bit 0 set, the buffers do not raise busy (section
9.1). A strobe
sampled at edge E + 1 that fills the STROBE_SLOTS-th slot sets busy at edge
E + 3. A strobe that finds every slot taken is lost: it is counted in
LOST_COUNT, and it sets the lost flag, which stays in every trailer and in
STATUS until rst_n. The contents of frames after a loss are not defined,
but frames stay well formed.

4 Serializer
============

4.1 Cluster word
----------------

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

4.2 Frame words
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
truncation     0x0FFA        ECO revision: last word of a truncated region (section 8)
=============  ============  ======================================================

The base revision never sends the truncation marker. The trailer flags are
given in the next table.

=====  =============  ===========================================================
Bit    Flag           Set when
=====  =============  ===========================================================
12     lost           a strobe has been lost since rst_n (sticky)
13     fault          a column was marked faulty during this strobe
14     truncated      ECO revision: a region's part of this strobe ends with the
                      truncation marker (always 0 in the base revision)
15     reserved       0
=====  =============  ===========================================================

4.3 Frame order
---------------

A frame is the strobe header, the ID, then for each region in order 0 to 7
that holds at least one word of the strobe a region header and the region's
words, then the trailer. An empty strobe gives the strobe header, the ID and
the trailer. Frames are sent in ID order. ser_valid is 1 in every cycle that
carries a word, and ser_data is 0 when ser_valid is 0.

4.4 Frame timing
----------------

The strobe header enters the output register as soon as the strobe has a
slot and no other frame is being sent. It is on ser_data by the fifth edge
after the strobe's launch edge.

The frame builder picks the next region in one cycle: the lowest region at
or after the current one that has a counted word or has not yet sent its
done event. A region change costs no output cycle beyond the region header.
While every region holds a complete strobe, the output carries one word per
cycle, and a frame follows the previous trailer without a gap.

5 Register Port
===============

5.1 Handshake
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

5.2 Register map
----------------

The register port reaches 64 addresses of 16 bits. Reserved bits read 0 and
ignore writes. Unused addresses read 0 and ignore writes.

=========  ============  ======  =========  ==================================================
Address    Name          Access  Reset      Contents
=========  ============  ======  =========  ==================================================
0x00-0x07  MASK0-7       RW      0x0000     bit c masks double column 16r + c of region r
0x08       SETTLE        RW      0x0010     bits 7:0, settle delay in clk cycles
0x09       ALMOST_FULL   RW      0x00C0     bits 8:0, almost-full level in words
0x0A       CONTROL       RW      0x0000     bit 0 truncation mode in the ECO revision (section 9),
                                            reserved and read as 0 in the base revision
0x0B       STATUS        RO      0x0002     bit 0 lost flag, bit 1 busy, bit 2 any faulty
                                            column, bits 8:4 slots held (0 to
                                            STROBE_SLOTS + 1, 9 at most from 1.3)
0x0C       STROBE_COUNT  RO      0x0000     accepted strobes, wraps at 2^16
0x0D       LOST_COUNT    RO      0x0000     lost strobes, stops at 0xFFFF
0x0E       FRAME_COUNT   RO      0x0000     trailers sent, each counted up to three edges
                                            before it is on ser_data, wraps at 2^16
0x10-0x17  FAULT0-7      RO      0x0000     bit c: double column 16r + c is faulty
=========  ============  ======  =========  ==================================================

A register write takes effect within two clk cycles of the cycle in which
the clk side performs it, because the masks are registered again in each
region. Masks are written again after every rst_n, before the first
strobe.

6 Resets
========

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
strobe 0. After rst_n is released, busy falls at exactly the third clk
edge, so the trigger samples it high at three edges.

A reset of reg_clk alone clears only the register-port front end. The
request and reply holding registers of the crossing belong to neither
reset. They are loaded only when a transfer starts, so a reset cannot
corrupt a transfer that has already crossed. The minimum length of
reg_rst_n covers the clk side's release of its acknowledge (three clk
cycles) and two reg_clk cycles for that release to reach the front end.
Section 6.2 gives the outcome of each reset in each handshake phase.

6.1 Reset of clk alone
----------------------

rst_n restarts the readout. Frames in progress are cut, the slot FIFO is
emptied, strobe IDs restart at 0 and the matrix is reset with it. A register
transfer waiting in the clk domain is served after the reset ends, with its
own address and data.

6.2 Resets and the register handshake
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

If rst_n is asserted while reg_ack is high and reg_req is still high, the
port cannot tell whether the master has seen reg_ack. reg_ack falls at once,
the request stays up, and the access is performed again after the reset
for as long as reg_req stays high, after which reg_ack rises again. If
reg_req falls in the reg_clk cycle in which the repeated access completes,
reg_ack still rises once and falls after reg_req is seen low, and the master
waits for it low as in step 4. A write cut so may therefore leave either the
register's reset value or the written value, and the master must write it
again if it needs the value.

7 Requests That Meet
====================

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

8 Test Mode
===========

test_mode and scan_en change only while rst_n is asserted. In shift mode
both are 1. The RTL holds no scan chains, because the flow stitches them,
and scan_out is tied low. Run at the functional clocks with scan_en at 0,
the RTL in test mode differs from operation at the ports only at the reset
release, as the next table shows.

==========================  ====================================================
Behaviour                   In test mode
==========================  ====================================================
reset release               the reset synchronizers are bypassed, so busy falls
                            at the first clk edge after rst_n is released
clock gates                 each gate follows its functional enable, as in
                            operation, and only scan_en opens every gate
==========================  ====================================================

A read of MASK0-7, SETTLE or ALMOST_FULL in test mode therefore returns the
value last written, as in operation. Up to release 1.1 test_mode opened
every gate, so such a read returned its own reg_wdata.

9 Truncation Mode (ECO Revision)
================================

The ECO revision adds the truncation mode. With CONTROL bit 0 at 0, its
reset value, the ECO revision behaves at every port exactly as the base
revision. This section gives what changes when the bit is 1.

9.1 Operation
-------------

The fill level of a region is the number of words written to its SRAM and
not yet read by the frame builder, markers and older strobes' words
included. A region truncates the strobe that it reads when its fill level
has reached ALMOST_FULL. Its part of that strobe's frame is then the region
header, some of the strobe's cluster words and the truncation marker
(0x0FFA) as the last word. Each kept cluster word is one that the base
revision would send for the strobe, unchanged. A part without the marker
holds every cluster word of the strobe.

The fill level lags the writes and reads by up to three cycles, so the
truncation point is given by bounds. For strobe S in region r, L is
ALMOST_FULL, N the cluster words of S in r, K the words of S that r keeps
before the marker, and U the words of older strobes in r that the frame
builder has not read when r starts S. With the mode set throughout S, r's
part keeps to the following rules:

1. It ends with the marker only if U + K >= L.
2. It is the marker alone if U >= L.
3. With U < L, it ends with the marker if U + N >= L + 1 and the frame
   builder reads no word of r while r reads S. It then keeps at most
   L - U + 2 words.

Which clusters are kept is free within these rules. A region starts S after
the advance pulse of S - 1 on mtx_read (all its columns that are neither
masked nor faulty read in one cycle), and every word of r that has left on
ser_data before that pulse has been read. U is therefore at most the words
of older strobes in r not yet sent at that pulse, and is 0 for strobe 0.

A truncating region still reads every hit of the strobe. Read pulses, the
recovery, faults and the strobe sequence at the matrix are the same as in
the base revision.

Trailer flag 14 is set if and only if at least one region's part of the
frame ends with the marker, whatever the mode when the trailer leaves.
Flags 12 and 13 are set as in the base revision, independently of flag 14.

busy is 1 while rst_n is asserted and while STROBE_SLOTS strobes are held.
A region's fill level does not raise it. The busy timing (edge E + 3) and
the spare slot are those of section 3.

The next table gives the outcome for each range of ALMOST_FULL.

===========  ===================================================================
ALMOST_FULL  Outcome in truncation mode
===========  ===================================================================
0            every region truncates every strobe when it starts it; each frame
             holds all eight regions, each with its header and the marker alone,
             and has flag 14 (19 words)
1 to 252     a region truncates by the rules above, and sends the marker alone for
             a strobe that it starts with ALMOST_FULL or more older words
253 to 511   no region ever truncates, because a region holds at most 252 words
             before a marker; frames and timing are those of the base revision
===========  ===================================================================

A strobe accepted while no other strobe is held starts with empty buffers
(U = 0), so it is not truncated in a region where it has fewer than
ALMOST_FULL cluster words.

9.2 Counts and Status
---------------------

A truncated strobe is accepted, counted in STROBE_COUNT and FRAME_COUNT and
sent as any other. LOST_COUNT and the lost flag count only strobes that found
no slot, as in section 3. STATUS bit 1 shows busy by the rule of section
9.1. No register counts truncated strobes, and trailer flag 14 is the only
report of a truncation. CONTROL reads back bit 0, and bits 15:1 read 0.

The marker is one more word of its region. A frame is 3 + sum(1 + n) words,
where n is the number of words of each nonempty region, marker included. A
region whose only word is the marker is nonempty. While every region holds
a complete strobe, the output carries one word per cycle as in section 4.4.

9.3 Changes of the Mode
-----------------------

A CONTROL write is performed in the clk domain and acts from the next clk
edge. Every region applies it in the strobe that it is reading, and a
strobe that a region has truncated stays truncated to its end. The outcome
for strobes before and after a write is given in the next table.

=============  ========================================  =======================================
Write          strobes launched after reg_ack rises      strobes launched before reg_ack rises
=============  ========================================  =======================================
bit 0 set      truncation mode in every region           each region's part complete or truncated
bit 0 cleared  complete parts, no marker                 each region's part complete or truncated
=============  ========================================  =======================================

busy follows the new value of the bit from the second clk edge after the
write is performed, which is before reg_ack rises. Trailer flag 14 of a
frame follows its parts alone, so a frame with a truncated part keeps the
flag when the bit is cleared before its trailer leaves.

9.4 Special Cases
-----------------

The outcome of each case that the base revision leaves free is given in the
next table.

=================================================  ==================================================
Case                                               Outcome in truncation mode
=================================================  ==================================================
region at or above ALMOST_FULL at a strobe start   the marker alone for that strobe (rule 2), hits
                                                   still read
strobe with no hits in a truncating region         region header and the marker
column marked faulty in a truncated strobe         FAULT bit and flag 13 as in the base revision,
                                                   flags 13 and 14 can both be set
mask bit set during a truncated strobe             as in the base revision, nothing after the marker
column whose valid sticks high                     truncation does not end the strobe, the fault does
region at 216 words or more after a strobe         waits for the drain below 216 words before it
                                                   starts the next, unless it is below ALMOST_FULL
                                                   (its flag clear), when it starts as in the base
                                                   revision
strobe while STROBE_SLOTS strobes are held         accepted into the spare slot
strobe while all slots are held                    lost, counted and flagged
=================================================  ==================================================

9.5 Resets
----------

The resets keep the minimum lengths of section 6. Their outcome in
truncation mode is given in the next table.

===================================================  ==============================================
Reset                                                Outcome
===================================================  ==============================================
rst_n before a region truncates, with the marker     as in section 6.1, CONTROL returns to 0, and no
in flight, or while the truncated frame is sent      frame after the reset carries flag 14 from a
                                                     strobe before it
rst_n during a CONTROL write                         as in section 6.2, CONTROL keeps 0 or takes
                                                     the written value
reg_rst_n alone                                      CONTROL keeps its value, a cut write follows
                                                     section 6.2
===================================================  ==============================================

CONTROL is written again after every rst_n, together with the masks.
