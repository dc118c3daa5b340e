.. ---------------------------------------------------------------------------
.. plan.rst  Patch plan of the truncation-mode ECO
.. ---------------------------------------------------------------------------

==========================================
rdo_periphery: Truncation-Mode Patch Plan
==========================================

1 Change
========

The ECO revision adds the truncation mode of the specification, section 11,
and of the interface specification, section 8, to the RTL frozen at commit
45a8bda. The change is made by patches in eco/, which make applies to a
copy of the frozen sources (``make eco-sources``). The frozen files stay as
they are, so make still rebuilds the base revision from them.

The layout ECO copies the fan-in cones of the changed registers into the
routed base database. The patch is therefore kept local. No top-level port
is added or changed, no module is added, no existing register is renamed or
removed, and no clock gate is added.

2 Units
=======

Five of the thirteen modules change. region_arbiter, cluster_builder and
region_buffer keep their text, and their registers change only where the
next table says. The changed modules are listed in the next table.

==============  ==========================================================
Module          Change
==============  ==========================================================
reg_file        CONTROL bit 0 register, its write decode and read value
region_unit     truncated flag, marker write, cluster drop, start and end
strobe_manager  almost-full term of busy held off in truncation mode
frame_builder   trailer flag 14 from the words leaving the output register
rdo_periphery   the mode net from the register file to the other units
==============  ==========================================================

3 Registers
===========

3.1 Added Registers
-------------------

The patch adds eleven flops, all on clk with an asynchronous active-low
reset from the unit's own reset synchronizer, as given in the next table.
Each joins the scan chain and clock leaf of its unit.

=====================================  ======  =====  =====  ==================================
Register                               Copies  Width  Reset  Function
=====================================  ======  =====  =====  ==================================
u_reg_file.truncation_mode             1       1      0      CONTROL bit 0, load enable on write
g_region[r].u_region.strobe_truncated  8       1      0      the strobe has written its marker
u_frame_builder.next_is_id             1       1      0      next word to leave is a strobe ID
u_frame_builder.frame_truncated        1       1      0      a marker has left since the trailer
=====================================  ======  =====  =====  ==================================

truncation_mode is a plain register with a load enable, unlike the other
configuration registers, which sit behind clock gates. This keeps the
clock tree as it is.

3.2 Registers Whose Next State Changes
--------------------------------------

The next table lists every existing register whose next-state logic
changes. All other registers keep their cones.

=================================================  ==================================================
Register (in each region where marked r)           New term
=================================================  ==================================================
u_strobe_manager.busy                              almost-full term AND NOT truncation_mode
r: u_region.u_buffer.write_enable                  marker write, or cluster request AND NOT truncated
r: u_region.u_buffer.write_data[15:0]              marker word 0x0FFA in the marker cycle
r: u_region.reading, done_event, done_fault        strobe end waits for the marker write,
                                                   strobe start needs room in truncation mode
r: u_region.strobe_fault, ready_count              strobe start needs room in truncation mode
r: u_region.u_cluster.column_read[15:0]            strobe start needs room in truncation mode
u_frame_builder.ser_data[14]                       OR of the truncated flag when a trailer leaves
u_reg_file.xfer_rdata[0]                           CONTROL read value
=================================================  ==================================================

The start condition changes only through the one strobe_start net of each
region, which feeds reading, ready_count, strobe_fault and column_read, so
its change is one gate on that net.

4 Logic
=======

4.1 Region
----------

Each region adds the following logic beside its existing strobe sequence.

* marker_write = truncation_mode AND reading AND almost_full AND NOT
  strobe_truncated.
* The SRAM write request becomes marker_write OR (write_request AND NOT
  strobe_truncated), and the write word becomes 0x0FFA when marker_write is
  set. The writer in cluster_builder still takes its closed cluster, which
  is then dropped.
* strobe_end gains AND NOT marker_write, so the marker's write is complete
  before the done event.
* strobe_start gains AND (below_stop OR NOT truncation_mode), so a region
  at the stop level waits for the drain before a strobe that can add a
  marker (specification, section 11.4).
* strobe_truncated is set by marker_write and cleared by strobe_start.

The marker's data mux is 16 gates in each region, most of the gate count.
It is needed because the writer can hand over a cluster in the marker's
cycle, so the write word is not known to be 0 there.

4.2 Central Units
-----------------

busy loads (held >= STROBE_SLOTS) OR (any almost-full flag AND NOT
truncation_mode). The frame builder decodes the word at the head of its
completion buffer as it leaves. next_is_id is set when a strobe header
leaves and cleared by the next word. frame_truncated is set when a marker
leaves outside an ID and cleared when a trailer leaves. When a trailer
leaves, bit 14 of ser_data is the OR of its own bit 14 (always 0) and
frame_truncated.

4.3 Timing
----------

The mode net runs from the register file in the central column to every
region, up to 2.9 mm, and ends in the marker and start logic of the
region. It is a one-cycle path with the same budget as a region event
(0.45 + 0.9 + 1.0 ns of 7.29 ns). It stays out of the region grant loop,
which reads strobe_start and below_stop only through registers. The frame
builder's decode sits between the completion buffer's head mux and the
output register, which is not one of the two one-cycle loops.

5 Size
======

The statement of work estimates about 100 gates and 8 flops for the
change. The patch adds 11 flops. The gate estimate is about 25 gates per
region (16 of them the marker word mux), about 30 in the frame builder and
about 10 in the register file and strobe manager, so about 240 gates in
all, more than the estimate because of the data mux in each of the eight
regions.

6 Equivalence with the Mode at 0
================================

Every changed unit is checked against its frozen RTL by a bounded
sequential equivalence check from reset, with the mode held at 0, as the
reference document "Language-driven Validation of Pipelined Processors
using Satisfiability Solvers" describes in section 4.2. The units' ports
are the same apart from the new mode port, which is tied as follows.

==============  =====================================================================
Unit            How the mode is held at 0
==============  =====================================================================
region_unit     input truncation_mode tied to 0, so strobe_truncated stays 0
strobe_manager  input truncation_mode tied to 0
reg_file        assumption that no write to address 0x0A has bit 0 set, so
                truncation_mode stays 0 and CONTROL reads 0 as in the base
frame_builder   assumption that no word of read_data is 0x0FFA, which a region in
                mode 0 never writes because no cluster word can take that code
rdo_periphery   the changed units' instances, wiring only
==============  =====================================================================

The frame builder has no mode input, so that the trailer flag stays right
for frames already in flight when the mode is cleared. Its assumption is
discharged at the region level: with the mode at 0 the region's SRAM write
word is the writer's cluster word, whose address 1022 with map bit 1 set
would need a hit at address 1024.

The matched outputs are every output of each unit, and the matched
registers are all registers of the frozen unit by name. The added
registers have no partner and must be shown to stay at 0.

7 Tests
=======

7.1 Model
---------

The reference model takes the mode and ALMOST_FULL (off and 0x0C0 by
default, so every existing test is unchanged), and each strobe can carry
its own mode for strobes launched before a CONTROL write is acknowledged.
For each frame it gives the regions whose part may be truncated. Its
decoder accepts the marker as the last word of a region and flag 14 only
with the mode, and checks that flag 14 is set exactly when a part ends with
the marker. The comparison accepts a truncated part when its kept words are
among the strobe's words. ``make eco-test-model`` runs the patched tests.

==========================================  ===============================================
Test                                        Checks
==========================================  ===============================================
truncation_off_matches_base                 mode off, or ALMOST_FULL above 256, gives the
                                            base frames and status
truncation_at_start (case and test)         ALMOST_FULL 0: 19-word frames, fault flag kept
empty_buffers_keep_small_strobes_whole      no truncation below the level with no strobe held
mode_change_leaves_held_strobes_free        strobes before the acknowledge in either form
truncation_decoder_rejects                  word after the marker, two markers, flag without
                                            marker and marker without flag
truncation_round_trip (40 seeds)            random truncated outcomes decode and compare,
                                            and a stream without its markers is rejected
bad cases                                   extra kept word, marker below the level, marker
                                            without flag 14
marker_room                                 252 words in the base, 253 with the marker
==========================================  ===============================================

7.2 Testbench
-------------

The ECO testbench is written from the specification by another author as a
patch of the base testbench. The base testbench's register test expects
CONTROL bit 0 to read 0 and fails on the ECO RTL for that reason alone, so
the ECO bench expects it to read back. The cases that the specification
settles and that the ECO bench must cover are the following:

* ALMOST_FULL 0 with the mode on: every frame has all eight regions with
  the marker alone and flag 14, every hit is still read, and no read pulse
  breaks the recovery.
* A region held from draining (the frame builder waits on a lower region)
  with more words than ALMOST_FULL: the part ends with the marker, its kept
  words are among the strobe's words, and the other regions are complete.
* A strobe accepted with no other strobe held and fewer words than
  ALMOST_FULL in each region: complete, no flag 14.
* busy in truncation mode: STROBE_SLOTS strobes accepted with full buffers
  before busy, the spare slot, and a lost strobe from a trigger that
  ignores busy.
* CONTROL written in mid-strobe both ways, and strobes after the
  acknowledge in the new mode.
* A stuck column and a faulty column in a truncated strobe: flags 13 and 14
  together, FAULT registers as in the base.
* rst_n in each phase of a truncated strobe, and reg_rst_n during a CONTROL
  write.
* ALMOST_FULL between 217 and 256 with the mode on: the region stops at 216
  words and waits for the drain, and no word is lost or overwritten.
* The workload run with the mode on reaches 0.99 words per cycle.

7.3 Base Revision with the Mode Off
-----------------------------------

The base testbench runs unchanged on the patched RTL with the mode off.
Every run except the register test must pass, and the register test must
fail only at the CONTROL read-back.

8 Results
=========

8.1 Size
--------

The patched copy and the frozen RTL were synthesized with the flow's
synthesis script at STROBE_SLOTS = 4, and the figures come from the flow's
cell report. The frozen figure matches run 08. The next table compares
them.

======================  ===========  ===========  =======
Figure                  Frozen RTL   ECO          Change
======================  ===========  ===========  =======
flat cells              37,896       38,004       +108
flat logic cells        35,028       35,109       +81
flat buffers            2,852        2,879        +27
flat flops              8,281        8,292        +11
flat cell area (um2)    667,503      666,290      -1,213
======================  ===========  ===========  =======

The 81 logic cells hold the 11 flops and about 70 gates. The per-unit
synthesis, which keeps the hierarchy, gives 21 more cells and one more
flop in each region_unit and 12 more cells and two more flops in the frame
builder. The other units differ by up to 44 cells either way, including
region_arbiter and cluster_builder, whose text is unchanged, so those
differences and the smaller flat area are the mapper's variation and not
part of the change.

8.2 Base Testbench with the Mode Off
------------------------------------

The base testbench was run on the patched copy with the sign-off command's
design and bench checks. The design check passed all 14 items. Eleven of
the twelve runs passed, including the workload at 1.00 words per cycle.
The register test failed as expected, at its first CONTROL read-back:

.. code-block:: text

   BENCH FAIL at 41266.8 ns, cycle 5489: CONTROL with the truncation bit
   written (0a) reads 0001, expected 0000

With only the testbench's CONTROL field and that expected value changed to
bit 0, in a copy that is not kept, the register test passed.

8.3 Equivalence
---------------

``make eco-equiv`` runs eco/equiv.sh on region_unit, strobe_manager and
frame_builder. Each check builds a miter of the frozen and the patched
unit, resets both at the first step from equal start states and proves
with Yosys's SAT solver that no output differs within EQUIV_DEPTH cycles
(10 by default). region_buffer is cut out of region_unit, and its inputs
are compared as outputs. ``make eco-equiv-bad`` ties the mode to 1 in the
strobe manager and must see busy differ. The results are given in the next
table.

==============  =====  ====================================================
Unit            Depth  Result
==============  =====  ====================================================
region_unit     10     pass
frame_builder   10     pass, with no marker word on read_data
strobe_manager  10     pass
strobe_manager  6      mode tied to 1: differs, as expected
reg_file        none   not run (see below)
==============  =====  ====================================================

The register file's configuration registers sit behind clock gates, which
this check does not model, so its change (the CONTROL register and its
read value) is covered only by the base testbench's register test and by
review of the patch. A check of greater depth, or an induction that
covers every cycle, has not been run.
