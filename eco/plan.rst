.. ---------------------------------------------------------------------------
.. plan.rst  Patch plan of the truncation-mode ECO
.. ---------------------------------------------------------------------------

==========================================
rdo_periphery: Truncation-Mode Patch Plan
==========================================

1 Change
========

The ECO revision adds the truncation mode of the specification, section 12,
and of the interface specification, section 9, to the RTL frozen at commit
45a8bda. The change is made by patches in eco/, which make applies to a
copy of the frozen sources (``make eco-sources``). The frozen files stay as
they are, so make still rebuilds the base revision from them.

The layout ECO adds the new logic to the routed base database and re-drives
a few base nets, the patch points of section 4.4, instead of copying the
fan-in cones of every changed register. Copying the cones took 2,078 cells,
over the budget of 953 (2% of the base's 47,659 standard cells at the
time, 933 for the base of release 1.1 and 725 for that of release 1.2).
The patch is therefore kept
local. No top-level port is added or changed, no module
is added, no existing register is renamed or removed, and no clock gate is
added.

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
changes, and the patch point (section 4.4) through which it changes. All
other registers keep their cones.

=================================================  ======================
Register (in each region where marked r)           Patch point
=================================================  ======================
u_strobe_manager.busy                              any_almost_full
r: u_region.u_buffer.write_enable                  write_request
r: u_region.u_buffer.write_data[15:0]              write_word
r: u_region.reading, done_event, done_fault        strobe_end, strobe_start
r: u_region.strobe_fault, ready_count              strobe_start
r: u_region.u_cluster.column_read[15:0]            strobe_start
u_frame_builder.ser_data[14]                       output_word
u_reg_file.xfer_rdata[0]                           read_value
=================================================  ======================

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
* strobe_end gains AND NOT marker_write. The base end term already
  contains write_idle, the inverse of u_buffer.write_enable, which holds
  the marker in the next cycle, so the marker is written at the edge that
  starts cycle m + 2, counted by its write event in m + 2, and the done
  event comes at m + 3 at the earliest (specification, section 12.2).
* strobe_start gains AND (below_stop OR NOT (truncation_mode AND
  almost_full)), so a region at the stop level whose flag is set waits for
  the drain before a strobe that can add a marker (specification, section
  12.4).
* strobe_truncated is set by marker_write and cleared by strobe_start.
  marker_write needs reading at 1 and strobe_start needs it at 0, so the
  two never meet.

No marker assertion is added. A marker request in the end cycle would give
a write event after reading falls (base assertion write_after_done), and an
end that did not wait for write_idle would give a write event with the done
event (write_with_done). The ECO bench runs both, and the proof
region_unit_write_rule proves both for every cycle from reset with the
mode free (specification, section 11.2).

The marker's data mux is 16 gates in each region, most of the gate count.
It is needed because the writer can hand over a cluster in the marker's
cycle, so the write word is not known to be 0 there.

4.2 Central Units
-----------------

busy loads (held >= STROBE_SLOTS) OR (any almost-full flag AND NOT
truncation_mode). The frame builder decodes the output register's input
word (eco_base_output_word), which is the head of its completion buffer
when a word leaves and 0 otherwise. next_is_id is set when a strobe header
leaves and cleared by the next word. frame_truncated is set when a marker
leaves outside an ID and cleared when a trailer leaves. When a trailer
leaves, bit 14 of ser_data is the OR of its own bit 14 (always 0) and
frame_truncated. CONTROL reads back through an OR into bit 0 of the read
value, whose base value at address 0x0A is 0.

4.3 Timing
----------

The mode net runs from the register file in the central column to every
region, up to 2.9 mm, and ends in the marker and start logic of the
region. It is a one-cycle path with the same budget as a region event
(0.45 + 0.9 + 1.0 ns of 7.29 ns). It stays out of the region grant loop,
which reads strobe_start and below_stop only through registers. The frame
builder's decode sits between the completion buffer's head mux and the
output register, which is not one of the two one-cycle loops.

4.4 Patch Points
----------------

Wherever the ECO changes an internal net S of the base, the patch keeps the
base expression on a wire eco_base_<S> and the new value on a wire
eco_<S>, both with the keep attribute, and every former reader of S reads
eco_<S>. The layout ECO builds only the small function in the last column
of the next table, on the base net that matches eco_base_<S>, and moves the
readers to its output. S is named in the base except any_almost_full (the
OR of almost_full_q in the busy term) and output_word (the input of
ser_data). The table lists every patch point, with marker_write as in
section 4.1.

==============  ==================  ============================  ======================  =============================================
Unit            S                   eco_base_<S>                  eco_<S>                 eco_<S> as a function of eco_base_<S>
==============  ==================  ============================  ======================  =============================================
region_unit     strobe_start        eco_base_strobe_start         eco_strobe_start        eco_base AND (below_stop OR NOT
                                                                                          (truncation_mode AND almost_full))
region_unit     strobe_end          eco_base_strobe_end           eco_strobe_end          eco_base AND NOT marker_write
region_unit     write_request       eco_base_write_request        eco_write_request       marker_write OR (eco_base AND NOT
                                                                                          strobe_truncated)
region_unit     write_word[15:0]    eco_base_write_word           eco_write_word          0x0FFA if marker_write, else eco_base
strobe_manager  any_almost_full     eco_base_any_almost_full      eco_any_almost_full     eco_base AND NOT truncation_mode
frame_builder   output_word[15:0]   eco_base_output_word          eco_output_word         bit 14: eco_base OR (trailer leaving AND
                                                                                          frame_truncated), other bits unchanged
reg_file        read_value[15:0]    eco_base_read_value           eco_read_value          bit 0: eco_base OR (truncation_mode AND
                                                                                          xfer_addr = 0x0A), other bits unchanged
==============  ==================  ============================  ======================  =============================================

Each region_unit row stands for eight copies (g_region[0..7].u_region), so
the patch points are 35 nets or buses, 370 bits in all. The region's four
are the nets between the cluster builder, the strobe sequence and the
region buffer, which keep their text.

5 Size
======

The statement of work estimates about 100 gates and 8 flops for the
change. The patch adds 11 flops. The gate estimate is about 25 gates per
region (16 of them the marker word mux), about 30 in the frame builder and
about 10 in the register file and strobe manager, so about 240 gates in
all, more than the estimate because of the data mux in each of the eight
regions. The change of estimate is reported with the ECO. It stays well
inside the layout ECO's budget of 953 cells.

6 Equivalence with the Mode at 0
================================

Every changed unit is checked against its base RTL (rtl/) by a bounded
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
frame_builder   assumption that no word that fills a completion-buffer entry is
                0x0FFA, which a region in mode 0 never writes
rdo_periphery   the changed units' instances, wiring only
==============  =====================================================================

The frame builder has no mode input, so that the trailer flag stays right
for frames already in flight when the mode is cleared. read_data is used
only in the cycle in which it fills an entry (fill_valid[2]), so the
assumption is needed in that cycle alone. It rests on two facts of the
whole design. First, the frame builder reads a region only while its
slot's word count is nonzero (assertion taken_word_counted), and a word is
counted by its write event, so only written locations are read and no
power-up content of the SRAM reaches an entry. Second, with the mode at 0
the region's SRAM write word is the writer's cluster word, whose address
1022 with map bit 1 set would need a hit at address 1024. The check of
eco/equiv.mk still excludes the marker from read_data in every cycle,
which is broader than needed.

The strobe ID word is the frame builder's input slot_id, which the strobe
manager forms as strobe_count minus held_count. The unit check leaves it
free in every cycle, so the ID guard (an ID equal to 0x0FFA, 0x0FFD or
0x0FFF) is reached from the first frame and needs no depth of 4,090
strobes. The path through the strobe manager's counter is covered by
simulation (section 7.4).

The matched points are the outputs of each unit. The added registers
truncation_mode, strobe_truncated and frame_truncated must be shown to stay
at 0 with the mode at 0. next_is_id is set by every strobe header in either
mode, so it is not required to stay at 0. It has no partner and is covered
through the outputs. A bounded check covers only its depth from reset, and
an induction that covers every cycle has not been run.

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
truncation_off_matches_base                 mode off, or ALMOST_FULL above 252, gives the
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
truncation_boundary_follows_room            ALMOST_FULL 252 may truncate, 253 may not
==========================================  ===============================================

The model's freedom is wider than the bounds of the specification, section
12.2. It lets a region truncate whenever another strobe is held or the
strobe has ALMOST_FULL words or more, so it rejects a marker only against
rule 1 with empty buffers. Rules 2 and 3, which require a marker, are
checked by the ECO bench (section 7.4).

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
* A region held from draining (the frame builder waits on a lower region),
  starting from empty buffers, with more words than ALMOST_FULL: the part
  ends with the marker, keeps between ALMOST_FULL and ALMOST_FULL + 2
  words, all among the strobe's words, and the other regions are
  complete.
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
* ALMOST_FULL between 217 and 252 with the mode on: the region stops
  granting at 216 words, holds at most 252 words before the marker and 253
  with it, and no word is lost or overwritten. ALMOST_FULL 253 to 256
  never truncates.
* The workload run with the mode on reaches 0.99 words per cycle.

7.3 Base Revision with the Mode Off
-----------------------------------

The base testbench runs unchanged on the patched RTL. Every run except the
register test keeps the mode off and must pass. The register test
(``test=regreset``) writes random values and then 0xFFFF to CONTROL, so
from its first CONTROL write it runs in truncation mode, and the
comparison with the base holds only up to that write. It must fail only at
reads of CONTROL (address 0x0A). The ECO bench's version of that test
writes CONTROL back to 0 after the read-back, so that its later register
and reset checks run with the mode off.

7.4 Tests from the Review
-------------------------

The review of this plan (design review, section 3) asks the ECO bench for
the tests in the next table, each a run of its own. Words are cluster words
of one strobe in one region, L is ALMOST_FULL, and the rules are those of
the interface specification, section 9.1.

=====================================  ===================================================================
Test                                   Stimulus and check
=====================================  ===================================================================
truncation_empty_strobes               L 0, mode on, empty strobes at the minimum SETTLE: every frame 19
                                       words with flag 14, and no write event after a done event
                                       (assertions write_after_done and write_with_done)
truncation_level_edges                 L 100, one region undrained from empty buffers, with L - 1, L,
                                       L + 1 and L + 3 words: L - 1 complete, L either, L + 1 and L + 3
                                       end with the marker and keep L to L + 2 words; the region's parts
                                       of the next three frames are exact
truncation_start_drain                 a region left with exactly L older words when S - 1 ends, with
                                       and without a drain read in S's start cycle: S's part is the
                                       marker alone or meets rule 1 with U bounded at the advance pulse
truncation_id_codes                    empty strobes through IDs 0x0FFA, 0x0FFD, 0x0FFF and 0x4FFF in both
                                       modes: ID words unchanged, flag 14 only on truncated frames
truncation_flag_after_mode_clear       region 2 truncates S while S - 1 is sent, then CONTROL bit 0 is
                                       cleared before S's trailer leaves: the trailer has flag 14
truncation_high_level                  mode on with L 253 and 300, a region ending S with 230 words and
                                       S + 1 empty there: frames, advance-pulse cycles and STATUS
                                       slots held equal those of the same run with the mode off
truncation_stop_level                  L 217 and 252, one region undrained: grants stop at 216, at most
                                       252 words before the marker and 253 with it, nothing lost
regreset (ECO version)                 CONTROL written back to 0 after its read-back
=====================================  ===================================================================

The review also asks for the done-event ordering as a formal property of
region_unit. It is not part of the bench and has not been run.

7.5 Tests for Surviving Mutants
-------------------------------

Two mutants of the patched region unit survived the bench of section 7.4
(section 8.5). The tests in the next table were added for them. Each runs
alone in ``make eco-bench`` and also joins a run of the design file.

=====================================  ===================================================================
Test                                   Stimulus and check
=====================================  ===================================================================
truncation_start_above_stop            two passes in each mode. In the first, region 0 holds the frame
                                       builder on strobe 0 while regions 1 to 7 end strobe 1 with 221
                                       words (205 of strobe 0 and 16 of strobe 1), and strobe 2 is
                                       empty. In the second, region 7 holds it on a strobe 0 of its
                                       own, regions 0 to 6 end strobe 2 with 221 words (205 of strobe
                                       1 and 16 of strobe 2), and strobe 3 is empty. With the mode off,
                                       each region ends the empty strobe within 24 cycles of its
                                       advance pulse of the full one and before any of its words leave.
                                       With the mode on at L 216, each starts the empty strobe only once
                                       it holds 215 words or fewer, and its frame has no part of it
mask_at_grant                          mode off, in each region from 0 to 7 in turn one hit read alone
                                       after rst_n, and the column's mask written with its request 1 to
                                       14 cycles ahead of the read pulse, once at each offset. A read
                                       that meets the mask is in the frame of its strobe, and the sweep
                                       in each region must find the offset at which the mask stops the
                                       read to one cycle
=====================================  ===================================================================

With the mode off the start of a strobe does not depend on the fill level,
so a region whose part is empty ends it a few cycles after the advance
pulse of the previous strobe, 8 cycles in every run. With L at 216 the stop
flag and the almost-full flag are set at the same fill level, so a region
starts the empty strobe only with 215 words or fewer, and rule 1 of section
12.2 of the specification then allows no marker in a part without words.
The test also checks that the region held 216 words or more when it ended
the full strobe, because the case is not reached otherwise.

The frame builder sends the regions of a frame in order and waits on the
lowest region that has not ended the strobe. A region below the holding
region therefore sends its part of strobe 0 at once, and it can reach 216
words only with words of later strobes, which wait behind the held frame.
Region 0 is below every other region, so the second pass holds the frame
builder with region 7 and loads the other regions through strobes 1 and 2.

The mask test rests on the outcome of a MASK write during a read (interface
specification, section 7). The end condition can meet a valid grant only
when the granted column's mask register in the region is set at the grant
edge. That edge is not seen at the ports, so the test places the request
at every offset from 1 to 14 cycles ahead of the read pulse, and requires a
read at one offset and none at the next. The read at the largest offset
with a pulse is then granted as the mask takes effect. Each region's mask
register has its own write, so the regions are swept one after another.
Every trial starts from rst_n, because only rst_n clears a mask bit.

8 Results
=========

8.1 Size
--------

The patched copy, with its patch points, and the frozen RTL were
synthesized with the flow's synthesis script at STROBE_SLOTS = 4
(``make eco-synth`` and ``make synth``), and the figures come from the
flow's cell report. The frozen figure matches run 08. The next table
compares them.

======================  ===========  ===========  =======
Figure                  Frozen RTL   ECO          Change
======================  ===========  ===========  =======
flat cells              37,896       38,221       +325
flat logic cells        35,028       35,318       +290
flat buffers            2,852        2,887        +35
flat flops              8,281        8,292        +11
flat cell area (um2)    667,503      668,237      +734
======================  ===========  ===========  =======

The per-unit synthesis, which keeps the hierarchy, gives 23 more cells and
one more flop in each region_unit and 41 more cells and two more flops in
the frame builder. The strobe manager gains 201 cells (160 of them
buffers) and the register file loses 73, far beyond their changes of one
gate and of one flop with a decode, and region_arbiter and cluster_builder,
whose text is unchanged, differ by up to 3 cells for each region. These
differences are the mapper's variation. The same patch without patch
points gave 38,004 flat cells (+108), so the kept nets, which hold the
mapper at 35 boundaries, and that variation make up the rest of the flat
change. The layout ECO builds only the functions of section 4.4 and the
11 flops, about 23 cells in each region and about 50 in the central units,
so about 235 cells against its budget of 953. This estimate is from the
per-unit figures and has not been measured on the layout.

8.2 Base Testbench with the Mode Off
------------------------------------

The base testbench was run on the patched copy with the sign-off command's
design and bench checks (``signoff run --only design,bench`` with a
configuration that names the patched copy's files). The design check
passed all 14 items and the bench 15 of its 16. Eleven of the twelve runs
passed, including the workload at 1.00 words per cycle (6,739 words in
6,739 cycles). The register test failed as expected, at its CONTROL
read-back and at the two later checks of address 0x0A, and nowhere else:

.. code-block:: text

   BENCH FAIL at 41266.8 ns, cycle 5489: CONTROL with the truncation bit written (0a) reads 0001, expected 0000
   BENCH FAIL at 46216.8 ns, cycle 6147: register 0a reads 0001, expected 0000
   BENCH FAIL at 161816.8 ns, cycle 21524: register 0a reads 0001, expected 0000
   BENCH FAIL (3 failures)

The model tests of the patched copy (``make eco-test-model``) passed, 129
of 129.

8.3 Equivalence
---------------

``make eco-equiv`` (eco/equiv.mk) checks region_unit, strobe_manager,
reg_file, frame_builder and the top-level wiring against the base RTL
with the mode held at 0, each by a bounded check and by a proof for every
cycle, and proves that a region never writes the marker with the mode at 0.
The checks, their depths and their results are given in the specification,
section 12.7. The frame builder's check still assumes that no read_data
word equals the marker in any cycle, which is broader than the fill-cycle
rule of section 6.

8.4 Patch Points
----------------

``make eco-points`` synthesizes the patched copy and checks, with
eco/patch_points.py, that every bit of every kept eco_base_* and eco_*
wire is still a named net of the flat netlist and reaches a pin or an
assign. All 370 nets of the 14 wires were found. ``make eco-points-bad``
renames eco_base_write_request in a copy of that netlist, and the check
finds it missing in each of the eight regions.

The names survive, but the mapper does not always build eco_<S> from the
net called eco_base_<S>. In region 0, eco_write_request is taken from the
inverted net in front of the eco_base_write_request inverter, and
eco_any_almost_full from the NOR gates of almost_full_q. The layout ECO
therefore takes the function from the table of section 4.4 and applies it
to the base net, not the gates of this netlist.

8.5 ECO Testbench
-----------------

The ECO testbench is the base testbench with eco/tb.patch applied. It was
run on the patched copy with ``make eco-bench`` and on the frozen RTL with
``make eco-bench-bad``. The patch also rewrites the copy's design file. Its
files are named from the project's root (build/eco/src/rtl and
build/eco/src/tb), because the sign-off command reads them from there, and
its twelve runs join the base tests and the ECO tests, since the bench
check takes at most twelve runs. Each test of a joined run starts from a
reset of rst_n alone and ends with the register checks of a run of its
own. ``make eco-bench`` runs the twelve base runs, every ECO test in a run
of its own and the twelve joined runs.

No run showed the RTL departing from the specification. Three checks of
the earlier bench rested on bounds that the specification does not give,
and were changed as the next table shows.

=====================================  ===========  ===========  ===============================
Check                                  Before       After        Rule
=====================================  ===========  ===========  ===============================
levels that never truncate             257 to 511   253 to 511   interface specification, 9.1
words kept in an undrained region      L to L + 4   L to L + 2   specification, 12.2, rule 3
from empty buffers
words kept at levels 217 to 256 in     L to L + 4   L to 252     specification, 12.2, rule 1,
truncroom, drained while it reads                                and 12.4
=====================================  ===========  ===========  ===============================

The runs added for the tests of section 7.4 gave the results in the next
table (``make eco-bench``, seeds 30 to 36, and seed 11 for the register
test).

=================================  ======  ==================================================
Run                                Result  Observed
=================================  ======  ==================================================
truncation_empty_strobes           pass    40 frames of 19 words, each with flag 14, at
                                           SETTLE 0
truncation_level_edges             pass    99 and 100 words complete, 101 words kept 101,
                                           103 words kept 102, the next three parts 2, 0
                                           and 0 words before the marker after 99 words
                                           and the marker alone after the others
truncation_start_drain             pass    region 7's header of S - 1 left from 15 cycles
                                           before to 15 cycles after its advance pulse, S
                                           complete up to a hold of 6 hits and the marker
                                           alone from 7, the marker alone with no read
                                           before the end of S
truncation_id_codes                pass    IDs to 0x1001 with the mode off and on without
                                           truncation, to 0x5001 with the parts around the
                                           codes truncated, flag 14 on those 14 frames only
truncation_flag_after_mode_clear   pass    CONTROL cleared 563 cycles before S's trailer,
                                           which carries flag 14
truncation_high_level              pass    words, busy, advance pulses and the slot counts
                                           equal with the mode off and on at 253 and 300
truncation_stop_level              pass    region 7 stopped after 227 words at 217 and 252,
                                           kept 219 at 217 and was complete at 252
regreset                           pass    CONTROL written back to 0 after its read-back
=================================  ======  ==================================================

The sustained workload with the mode on (``test=truncworkload``, seed 29,
ALMOST_FULL 40) truncated 23 of its 24 frames and carried 2,387 words in
2,387 cycles, 1.00 words per cycle. The same run with the mode off gave
6,739 words in 6,739 cycles.

Each check was also seen to fail on a bad input. On the frozen RTL every
run with the mode on failed on a check of frames or busy, except
truncation_high_level, which passed there as it must. That run failed with
ALMOST_FULL 200 on the patched copy (``+high_level=200``), where its
comparison with the mode off no longer holds.

The following limits remain. truncation_high_level does not reach the
case of review finding E-5, because region 7 stops at the stop level within
S and is drained to 209 words before it starts S + 1.
truncation_start_above_stop reaches that case in every region (section
7.5). truncation_start_drain cannot see the start cycle of S, so a read in
exactly that cycle is shown only by sweeping the hold.
truncation_high_level reads STATUS at the times of its own register reads,
so it compares the sequence of slot counts and not their cycles.
ID 0x4FFF with the mode off or on without truncation is left to the frame
builder's equivalence check of section 8.3, in which the ID is an input.
The done-event property of the review has not been written.

The sign-off configuration of the ECO revision was run with ``signoff run
signoff/rdo_periphery_eco.toml --only design,bench,coverage,mutants`` on
the bench one step before the committed one, whose ID test went to 0x5001
in all three passes and whose high-level test held region 0 for 70 hits.
The check read the patched files, as the command's build lines show. The
figures are given in the next table.

==================================  =====================================
Check                               Result
==================================  =====================================
design                              pass, 14 of 14
bench                               pass, 16 of 16, runs 47 s in all
coverage, lines and branches        100% and 100%
mutants caught, all                 29 of 30
mutants caught, control logic       16 of 20
==================================  =====================================

The runs took more than the 40 s that the command advises, which slows
gate simulation and mutants. The ID test is the longest run, and the
committed version cuts it from 363,784 to about 230,000 cycles. Three
survivors (reset_sync stage1_q, reg_port retry and frame_builder
trailer_sent) are those of the base, answered by the proofs of the
specification, section 11. Two were new, both in region_unit. In region 5,
start_room with its term NOT (truncation_mode AND almost_full) stuck at 0
makes a region at 216 words or more wait for the drain before it starts a
strobe, in either mode. It survived because no run started a strobe in a
region that held 216 words or more. In region 3, the end condition with
its ~grant_valid term stuck at 1 survived because no run set a mask at the
grant edge of a column whose read was the only one in flight in its region.

The tests of section 7.5 answer both. The mutants were made by hand in a
scratch copy of the patched sources and never in the design. In that copy
region_unit takes a REGION parameter from the generate loop, and two
run-time options choose the mutant and the region in which it acts, so one
build serves every mutant and region. A third mutant that the command did
not draw, start_room held at 1, was run as well. The copy's bench was built
and run with the options and the 40 s limit of eco/bench.mk, and with no
mutant chosen it passed all 42 runs of ``make eco-bench``. The results are
given in the next table. Seeds 38 and 23 are the run of
truncation_start_above_stop alone and the run of the design file that
holds it, and seeds 39 and 1 are the same two runs for mask_at_grant. The
further seeds are runs of the test alone.

=========================================  ============================  ===================================================  ==========================
Mutant                                     Test                          On the mutant                                        On the patched copy
=========================================  ============================  ===================================================  ==========================
start_room term stuck at 0, region 0       truncation_start_above_stop   fail (seeds 38, 23 and 1 to 10): region 0 ended      pass (seeds 1 to 30), every
                                                                         empty strobe 3 462 cycles and 6 words after          region ended the empty
                                                                         strobe 2                                             strobe after 8 cycles
start_room term stuck at 0, each of        truncation_start_above_stop   fail (seeds 38, 23): the region ended empty strobe   pass, as above
regions 1 to 7 alone                                                     2 467 to 1,703 cycles and 6 words after strobe 1
start_room held at 1, region 0             truncation_start_above_stop   fail (seeds 38, 23 and 1 to 10): region 0 started    pass, the empty strobe
                                                                         strobe 3 with none of its 219 words sent             started after 4 words had
                                                                                                                              left
start_room held at 1, every region         truncation_start_above_stop   fail (seeds 38, 23): region 1 started strobe 2       pass, as above
                                                                         with none of its 219 words sent
end condition ~grant_valid stuck at 1,     mask_at_grant                 fail (seeds 39, 1 and 1 to 10): the read's word      pass (seeds 1 to 30), read
each of regions 0 to 7 alone                                             missing from frame 0 of the mutated region           at offset 4 and none at 5
                                                                                                                              in every region
=========================================  ============================  ===================================================  ==========================

Each mutant failed the two runs that hold its test and passed the other 40.
The previous version of the two tests missed most of these mutants. Its
bench, built on the same scratch copy, passed all 42 runs with either
start_room mutant in region 0 and with the end condition mutant in regions
0, 1, 2 and 4 to 7. It failed only with the end condition mutant in region
3, in the two runs that hold mask_at_grant.

With the present tests ``make eco-bench`` passed all 42 of its runs (12
base runs, 18 runs of single ECO tests and the 12 runs of the design file),
and the comparison at ALMOST_FULL 200 failed as it must. ``make
eco-bench-bad`` passed. On the frozen RTL 16 of the 18 mode runs failed on
a check of frames or busy. truncation_start_above_stop failed on busy in
both passes with the mode on, and on the start of the empty strobe in all
seven regions of each. truncation_high_level and mask_at_grant passed
there as they must, since the mask test keeps the mode off and the end
condition is the base one. Of the base runs, eleven passed and regreset
failed at its CONTROL read-back alone. Pinned to four cores, the two
targets took 11 min 33 s and 11 min 47 s, most of it building the bench.

The runs that hold the two tests grew as the next table shows. The figures
are the cycle counts of each run's summary line, for the previous bench
and for the present one, both under ``make eco-bench``.

===========================================================  ==========  ==========
Run                                                          Previous    Present
===========================================================  ==========  ==========
truncation_start_above_stop alone, seed 38                   5,276       10,164
mask_at_grant alone, seed 39                                 4,884       19,129
design file run with mask_at_grant, seed 1                   10,449      24,669
design file run with truncation_start_above_stop, seed 23    8,929       13,824
all twelve runs of the design file                           483,449     502,564
===========================================================  ==========  ==========

The sign-off configuration was run again on the present bench with
``signoff run signoff/rdo_periphery_eco.toml --only
design,bench,coverage,mutants --out build/sig-eco-function``, pinned to
four cores beside ``make eco-bench-bad``, in 8 min 15 s. It gave the
figures of the next table.

==================================  =====================================
Check                               Result
==================================  =====================================
design                              pass, 14 of 14
bench                               pass, 16 of 16
coverage, lines and branches        100% and 100%
mutants caught, all                 29 of 30
mutants caught, control logic       18 of 20
==================================  =====================================

The draw is the earlier one. The start gate mutant of region 5 was caught
by the run that holds truncation_start_above_stop and the end condition
mutant of region 3 by the run that holds mask_at_grant. The three
survivors of the base remain.

The command measured 32.2 s of simulation in that run and 32.6 s in a
second run of ``--only design,bench``. Earlier runs on the previous bench
had measured 21.3 s and 21.6 s, but the machine carried other work this
time, and the previous bench measured 39.4 s and 31.1 s in the same check
under that load. The times therefore follow the load more than the bench.
Of the 32.6 s, the two runs that hold the new tests took 1.55 s and 0.67 s.
In the 39.4 s run of the previous bench the same two runs took 0.45 s and
0.59 s.
