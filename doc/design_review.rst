.. ---------------------------------------------------------------------------
.. design_review.rst  Review findings and their coverage
.. ---------------------------------------------------------------------------

==================================
rdo_periphery: Design Review
==================================

1 Findings
==========

The plan was reviewed against the statement of work by reading concrete
cases through it. Each finding below names the failing case, its severity,
the fix and the test or run that covers it. Sections are those of the
rdo_periphery specification and interface specification. Bench runs are named by their
plusargs in design.json. A second reading of the plan gave findings R2-1 to
R2-3.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The end-of-strobe advance pulse started no recovery, so a queued
       strobe ended at once and a second pulse landed in recovery.
     - high
     - Every read pulse starts the same recovery, and the next strobe starts
       only after it (specification 3.2, 3.7).
     - bench run ``test=backtoback``, matrix recovery check and the
       six-cycle pulse assertion
   * - DR-2
     - A reset of clk alone dropped busy, lost a strobe and left the matrix
       out of step. A read line could give a runt pulse.
     - high
     - busy is 1 in reset, the matrix is reset with rst_n, read-line
       registers clear on an edge, masks are written again (interface 6).
     - bench run ``test=reset``, four-state check
   * - DR-3
     - The corridor under the region band could not hold the central units.
     - high
     - The central units get the column x = 1330 to 1843 um
       (specification 10.3).
     - sizing and placement runs under runs/
   * - DR-4
     - A 12 to 1 outline and 52% utilization could not both hold.
     - high
     - Utilization is defined over the core outside the notch, and the
       height follows from the area (specification 10.3, 10.4, 10.5).
     - floorplan check script, which fails on the final aspect ratio
   * - DR-5
     - A strobe launched inside the busy latency found no slot.
     - high
     - A spare slot, the trigger's reaction stated, and a sticky lost flag
       (specification 4.1, interface 3).
     - bench run ``test=slots``
   * - DR-6
     - Frame words could not be told from cluster words without a side band.
     - medium
     - The 80 codes that no cluster can take carry the frame words
       (interface 4.2).
     - bench run ``test=directed``, model tests
   * - DR-7
     - An open cluster closed only at the strobe end, which waited for it.
     - medium
     - A cluster closes when its column is first seen empty, and the end of
       a strobe follows a fixed order (specification 3.3, 3.7).
     - bench run ``test=directed``, RTL assertions on done and write events
   * - DR-8
     - One side's reset corrupted the register port's held data.
     - medium
     - Holding registers belong to neither reset, reset states cross
       through synchronizers, reg_ack is 0 in clk reset (specification 7,
       interface 6.2).
     - bench run ``test=regreset``
   * - DR-9
     - A column with a stuck valid held the frame for ever.
     - medium
     - A read not above the previous one marks the column faulty
       (specification 3.5).
     - bench run ``test=stuck``
   * - DR-10
     - busy rose with one slot still free.
     - low
     - busy rises when STROBE_SLOTS strobes are held (specification 4.3).
     - bench run ``test=slots``
   * - DR-11
     - The header latency was counted from the sampling edge.
     - low
     - The header is on ser_data by the fifth edge after the launch edge
       (interface 4.4).
     - bench run ``test=latency``, header latency assertion
   * - DR-12
     - The SRAM input hold and enable setup were misread.
     - low
     - Hold padding outside the halos, counted in the area.
     - minimum-delay reports after the clock tree, sign-off hold items
   * - DR-13
     - STROBE_SLOTS was chosen by cell count.
     - medium
     - Not changed: the statement of work accepts 4 to 16 strobes and
       names the cell count as the size to aim at.
     - sizing table under runs/
   * - DR-14
     - The frame builder's loop length was understated.
     - low
     - The budget uses 0.6 mm.
     - worst frame-builder path of the placed trial
   * - R2-1
     - A faulty column kept its valid high, so its region never ended the
       strobe, and an advance pulse would then have cleared a hit.
     - high
     - A faulty column is excluded until rst_n from grants, advance pulses
       and the end test, its open cluster is closed and the offending read
       is discarded (specification 3.5).
     - bench run ``test=stuck``
   * - R2-2
     - Masking a column in mid-strobe left its open cluster open, so the
       region never ended the strobe.
     - medium
     - Setting a mask bit closes the column's open cluster after any read
       already granted has merged (specification 3.5).
     - bench run ``test=masks``
   * - R2-3
     - The spare slot had no word counts, so a ninth strobe's words joined
       another strobe's frame.
     - medium
     - The strobe manager has STROBE_SLOTS + 1 complete slots, and the
       matrix buffers as many strobes (specification 4.1).
     - bench run ``test=slots``

2 Changes After the Plan
========================

Three changes to the plan's architecture were made during implementation.
Each was read through the same kind of concrete case, as the next table
shows.

.. list-table:: Changes and their review
   :header-rows: 1
   :widths: 18 36 26 20

   * - Change
     - Case worked through
     - Outcome
     - Covered by
   * - One reset synchronizer in each region and one in the centre, all
       from the rst_n pin
     - rst_n is released and one region leaves reset one edge before the
       strobe manager. The region waits for a strobe_ready pulse, which
       needs busy low, a strobe and the settle delay, so it can do nothing
       in that edge.
     - no visible difference; reset release slack went from -1.26 ns to
       met (runs/04)
     - bench run ``test=reset``, gate-level runs from random starts
   * - Masks registered again in each region
     - A MASK write is performed while the column's read is in the grant
       register. The region sees the mask one edge later, the read merges,
       and the cluster closes after it.
     - a write takes effect within two clk cycles (interface 7)
     - bench run ``test=masks`` (sweep of six offsets)
   * - STROBE_SLOTS set to 4
     - Four strobes held and a fifth launched in the busy latency: the
       fifth takes the spare slot, a sixth is lost and flagged.
     - the sensor buffers 4 strobes before busy, the lowest value the
       statement of work accepts
     - bench run ``test=slots``

3 Review of the Truncation-Mode ECO
===================================

The truncation mode (specification 12, interface 9) and its patch plan were
reviewed against the statement of work in the same way, and gave findings
E-1 to E-8. Tests named in the last column are runs that the ECO bench must
gain, listed in the ECO patch plan, section 7.4, unless they are model
tests or base assertions. Where a finding was not accepted as stated, the
fix column gives the reason.

.. list-table:: Findings on the truncation-mode ECO
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - A marker could be written after the done event, if the end's
       last-write term came from the writer in cluster_builder or if
       reading stayed 1 after the end (ALMOST_FULL 0 with an empty
       strobe, or ALMOST_FULL 100 with exactly 100 words undrained). The
       region's part would then move into the next frame until rst_n.
     - high
     - The frozen RTL settles both details, so the logic is unchanged.
       write_idle is the inverse of u_buffer.write_enable, the last
       register before the SRAM port for every write, the marker's
       included. reading is 1 from the cycle after the start to the end
       cycle, and the marker request holds off the end in its own cycle.
       A marker requested in cycle m is written at the edge into m + 2,
       counted there, and the done event comes at m + 3 at the earliest.
       In the second case the flag rises after the end, reading is then
       0, and the part is complete, as rule 1 allows. The window and
       this timing are now stated (specification 12.2).
     - base assertions write_after_done and write_with_done in every ECO
       bench run, and proved for every cycle with the mode free by
       ``region_unit_write_rule`` (specification, section 11.2);
       ``truncation_empty_strobes``, ``truncation_level_edges``
   * - E-2
     - The equivalence plan asked every added register to stay 0, but
       next_is_id follows each strobe header in mode 0 too. The ID guard
       seemed out of reach of a bounded check from reset, and the
       read_data assumption covered every cycle, unwritten SRAM words
       included.
     - medium
     - Only truncation_mode, strobe_truncated and frame_truncated must
       stay 0, and next_is_id is covered through the outputs. The ID is
       the frame builder's input slot_id, so the unit check reaches every
       ID from the first frame and needs no induction for it. The
       assumption is narrowed to the fill cycle, with the lemma that only
       counted, and so written, words are read (patch plan 6).
     - ``truncation_id_codes``; the reworked equivalence check
   * - E-3
     - The truncation point was stated on the fill level, which lags.
       With ALMOST_FULL 100 a strobe of 101 undrained words was said to
       end before the flag rose, and a region with 100 older words and a
       read in the start cycle sends the marker alone at a fill of 99.
     - medium
     - The first case does not occur: the 101st word holds the end until
       the cycle in which the flag rises, and the marker request then
       holds it off. The second is correct behaviour. The bounds are now
       given on the words held in the start cycle (specification 12.2,
       interface 9.1): a marker only if U + K >= L, the marker alone if
       U >= L, a marker if U + N >= L + 1 with no drain, keeping at most
       L - U + 2 words. U is bounded at the advance pulse on mtx_read.
     - ``truncation_level_edges``, ``truncation_start_drain``; model bad
       case ``marker_below_level``
   * - E-4
     - If the frame builder used the mode, a frame truncated before
       CONTROL bit 0 was cleared would lose flag 14.
     - medium-low
     - Specification 12.3 already names only the regions and the strobe
       manager as users of the mode. Specification 12.5 and interface
       9.1 and 9.3 now also state that flag 14 follows the frame's parts
       whatever the mode when the trailer leaves.
     - ``truncation_flag_after_mode_clear``
   * - E-5
     - With ALMOST_FULL 300 and the mode on, a region holding 230 words
       waited for the drain before an empty strobe that could never add a
       marker, so advance pulses, slot release and STATUS differed from
       the base. The table's boundary of 257 was wrong.
     - low
     - The start gate is now below_stop OR NOT (truncation_mode AND
       almost_full). A clear flag in the start cycle means the fill level
       is below ALMOST_FULL, and only grants, held by the stop level, can
       raise it, so at most 253 words are held. The boundary is 253,
       since a region holds at most 252 words before a marker
       (specification 12.4, interface 9.1, patch plan 7.2, model).
     - model tests ``truncation_off_matches_base`` at 253 and
       ``truncation_boundary_follows_room``; ``truncation_high_level``,
       ``truncation_stop_level``
   * - E-6
     - The departures from the statement of work were not written down: a
       truncating region keeps reading, and the size is 11 flops and
       about 240 gates against about 100 gates and 8 flops.
     - low
     - Specification 12.1 states why reading goes on and what it costs in
       time. The patch plan, section 5, reports the changed estimate.
     - none, a statement only
   * - E-7
     - The base register test writes CONTROL bit 0, so it does not run
       with the mode off after that write.
     - low
     - The mode-off comparison holds up to the first CONTROL write, and
       the ECO version of the test writes CONTROL back to 0 after the
       read-back (patch plan 7.3).
     - ECO bench run ``test=regreset``
   * - E-8
     - A region waiting at the start of S was said to hold only strobes
       older than the one being sent, but it holds every strobe up to
       S - 1.
     - low
     - Reworded (specification 12.4). The conclusion stands, because the
       frame builder sends those strobes without waiting for S.
     - ``truncation_stop_level``

4 Review of Release 1.2: Clock Gating and Height
================================================

The clock gating and the new height of release 1.2 (specification 10.4,
10.5 and 10.10) were reviewed in the same way before the RTL changed, and
gave findings DR-15 to DR-19. The implementation of DR-19 gave DR-19b. Each
test or run in the last column is run by ``make signoff``, and those marked
CI also on every landing.

.. list-table:: Findings on release 1.2
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - The region buffer's gate opened on a write or a strobe event, and
       a slot's counts only on a strobe event. A read with no write then
       left the read pointer shut, so port B read word 0 three times, a
       write event never reached its count, and the fill level only rose
       until busy stuck.
     - high
     - Every gate's enable is its group's load condition in the frozen
       RTL, and a group holds only registers with that one condition:
       write pointer on a write, read pointer on a read, fill level on
       either but not both, a slot's count for one region on a fill, a
       write or a read of it (specification 10.10).
     - ``make gating-equiv`` (region_buffer, strobe_manager, region_unit
       and top against the frozen RTL), bad case ``make
       gating-equiv-bad`` (CI); bench run ``test=workload``
   * - DR-16
     - The open cluster's gate would have clocked its address on every
       merge. Column 5 with hits 100, 101, 102 would hold (101, 01) after
       the read of 101 and lose hit 100.
     - medium
     - The ten address bits are gated on the read that opens a cluster,
       and the two map bits stay ungated.
     - ``make gating-equiv`` (cluster_builder), cell count of the unit in
       the synthesis report (reports/synth_cells.txt)
   * - DR-17
     - Gating the matrix capture registers from the recovery mask kept
       address 100 when the next hit (300) became valid, so the merge saw
       100 again, marked the column faulty and lost 300. They load in
       every cycle and carry no multiplexer, so nothing was gained.
     - medium
     - The capture registers are not gated, and region_arbiter is
       unchanged.
     - ``make gating-equiv`` (region_unit and top, with free matrix
       inputs)
   * - DR-18
     - The recovered height was counted as an attempt at 12 to 1, which
       the frozen function cannot reach at 52%: 384 um leaves less room
       than the scan flops alone.
     - low
     - The new height is reported as the outcome of the power change, and
       the 12 to 1 miss stays listed with its best figure and its cause
       (specification 10.5).
     - floorplan check on the new height (``make flow-check``, CI), the
       check-aspect entry in signoff/pending
   * - DR-19
     - A test enable of scan_en or test_mode opened every gate in capture.
       With the multiplexers gone, a pending gate's enable stuck at 0
       would pass every scan pattern and lose every closed cluster of
       that column in the field.
     - low
     - The test enable is scan_en alone, the register file's gates
       included, and test_mode keeps only the reset bypass. Enables are
       judged by the clock-gating checks at the gate's rising edge. The
       bench's test-mode register check follows (DR-19b).
     - capture pulse of ``make check-scan`` and its bad case ``make
       check-scan-capture-bad``, both also on the stitched database in
       CI (``check-scan-stitched``); ``make gating-equiv`` (reg_file);
       clock-gating lines of the final timing
   * - DR-19b
     - The fix of DR-19 contradicted the locked testbench. Its run
       ``test=regreset`` with seed 11 ended by reading every
       configuration register in capture mode and expected each read's
       own write data, because test_mode opened every gate up to release
       1.1. The run failed on the RTL and both netlists, so bench,
       gate-level simulation, coverage and mutants could not pass.
     - medium
     - The check follows the test mode of interface section 8. Every
       configuration register is written in test mode and then read with
       other write data, and each read must return the value last
       written. The reset-release check of test mode is unchanged.
     - bench run ``test=regreset`` (seed 11) on the RTL and both
       netlists; its bad case ``make bench-test-mode-bad``, the same run
       on the frozen RTL of commit 45a8bda, which must fail on the
       test-mode check alone

5 Review of Release 1.3: Eight Strobe Slots
===========================================

The move to STROBE_SLOTS = 8 (specification 10.1) was reviewed before the
RTL's value changed, and gave findings DR-20 to DR-24. Each test or run in
the last column is run by ``make signoff``, and those marked CI also on
every landing.

.. list-table:: Findings on release 1.3
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - The bench's buffer-full run was written for five slot entries. It
       queued six strobes and failed unless the trigger stopped with one
       still queued, and its word-count check mapped frame k to entry k
       modulo 5. At 8 busy cannot rise before the ninth strobe, so the
       run failed on the RTL and both netlists.
     - high
     - The run reads the entry count from STATUS when the trigger stops,
       launches STROBE_SLOTS + 2 strobes and takes every word count of
       every entry past 128 words and back to zero, judged at the ports.
       It passes at 4 on release 1.2's RTL and at 8.
     - bench run ``test=bufferfull`` on the RTL and both netlists; ``make
       bench-count-mutants`` (every count of every entry) and ``make
       bench-count-check-bad`` (STROBE_SLOTS = 9)
   * - DR-21
     - Bounded depths and covers were derived for five entries. The
       strobe manager's gating check ran 24 steps for a cover at step 17,
       which nine entries push to step 25, and the ECO's strobe manager
       check ran 40 steps, which at nine entries never loses a strobe.
     - high
     - Every depth and cover is derived again for nine entries, and a
       check that cannot reach its derived depth is listed as a miss
       (specification 11.2, 11.3 and 12.7).
     - ``make gating-equiv``, ``make eco-equiv``, ``make proofs-mutants``
       with their covers, timed on two cores
   * - DR-22
     - The ready-count proof assumed at most five strobes held and
       asserted a count below 8. At 8 nine strobes can be held while a
       region still reads the first, so its count reaches 8, and the
       surviving mutant with bit 3 of the increment stuck at 0 drops
       eight strobes and leaves busy high for ever.
     - medium
     - The proof's bound follows STROBE_SLOTS + 1, with its bad case at
       2 x STROBE_SLOTS + 1 held, and the bench's buffer-full run makes
       every region trail by eight ready strobes, which kills the mutant.
     - proof ``region_unit_ready_count`` and its bad case (CI); ``make
       bench-ready-mutant`` (the mutant in each region)
   * - DR-23
     - The central fence's left edge cannot move, because the three left
       SRAMs and their gaps fill the core up to it. At 589.68 um one box
       holds 259,970 um2, which the central units at 8 would fill to 63
       to 73%, and the fence steps read only the first box.
     - medium
     - The fence gains a 120 um side box above the left SRAM keep-out,
       over region 2's logic, and every step that joins or reads the
       fence reads all its boxes. Repair buffers that only connect fence
       members join it where they stand.
     - placed density report of the central fence and region 2's logic
       (``make place``), ``make flow-check`` (CI)
   * - DR-24
     - The plan counted a 16-bit ID in every slot entry. The RTL stores
       no ID and holds 97 bits an entry, and an entry follows the strobes
       accepted since rst_n modulo the entry count, not the ID, because
       2^16 is not a multiple of nine.
     - low
     - Specification 4.1, 10.1 and 10.2 and the bench's comments state
       both from the RTL.
     - bench runs ``test=slots`` and ``test=bufferfull`` across a wrap of
       the entries
