.. ---------------------------------------------------------------------------
.. 27_slots8_candidate.rst  First full pass of both revisions at eight slots
.. ---------------------------------------------------------------------------

==================================================
Run 27: First Full Pass at STROBE_SLOTS = 8
==================================================

1 Setup
=======

Run 27 is the first full pass of the base and ECO revisions at
STROBE_SLOTS = 8 (run 26), at a height of 589.68 um (156 rows), the height
that the plan expected. The base flow ran at 8 threads on cores 0 to 7,
and its last pass from placement to views ran from commit b29d35f, whose
flow files the later commits of this run leave unchanged. The ECO flow ran
at 4 threads on cores 4 to 7. Each revision was signed off with
``--record`` and then checked with ``make check-all`` or ``make
eco-check-all``.

The floorplan differs from release 1.2 in the height, the notch (60% of
the height, 353.81 um) and the central fence, which gains a side box of
120 um above the left SRAM keep-out (design review, DR-23). Eight passes
of the placement stage were needed to reach a placement that the placement
gate passes. The next table gives each cause and fix. The gate fails when
any legalization moves a cell more than 18.9 um (five rows).

====  ==================================================  ======================================================
Pass  Largest legalization move and its cause              Fix for the next pass
====  ==================================================  ======================================================
1     184 um, five repair buffers of the strobe manager   buffers whose every neighbour is a fence member join
      left in the SRAM keep-out beside the column         the fence
2     mean 21 um, members joined outside every box        members are set inside the nearest box
3     836 central cells over 18.9 um, joined buffers      joined buffers are set at the centre of their loads
      piled on the side box's corner
4     744 central cells over 18.9 um. The global placer   a hard blockage under the side box, where no row
      places a fence's cells in the bounding box of its   runs
      boxes, so it used the keep-out corner under the
      side box
5     217 um, two scan-enable buffers with one free       buffers join by their loads alone, and a tree joins
      driver; 19.4 um in region 7's capture strip         from its leaves
6     19.4 um, ten of region 7's mask hop registers set   (see pass 8)
      on one spot
7     28.4 um, after a block of mask registers and an     the incremental placement is dropped
      incremental global placement
8     16.9 um; the mask registers of a region are spread  none; the gate passes
      24 um apart along their loads' row
====  ==================================================  ======================================================

The pass through routing of commit 4e4c9f9 then showed 62 drivers over
their capacitance limit after routing, all on long wires into the column,
and the post-route repair's detailed routing did not converge (86 shorts
after 20 minutes of its third iteration), so it was stopped. The joins by
load had pulled the repeaters of the regions' read data into the column
one by one. From commit b29d35f a buffer joins by its loads only within
60 um of the fence. The post-route repair then buffered 9 drivers, and its
routing ended with no violation.

2 Results
=========

2.1 Placement and routing
-------------------------

The placed database of the last pass gives the next figures (reports
``place_density.txt``, ``place_timing.rpt`` and ``place_legalization.txt``)::

    global           cells  38387  mean   2.353 um  largest  16.863 um
    setup_repair     cells  38394  mean   0.004 um  largest   7.560 um
    peak bin density      74.4%
    central fence density 55.7%
    region 2 logic density 32.2% (x = 900.61 .. 1210.56 um, y = 150.75 .. 510.90 um)
    wns max 0.000
    worst clk path: u_strobe_manager.head_select[7] to the clock gate of entry 6,
        region 0 (gating check), slack 0.061 ns

Placed timing at the slow corner, with scan flops, clock gates, derates and
uncertainty, is met after the placement repair. The worst paths are the
ones that grow with the slot count: the frame builder's read of the head
entry's has-word bits, through its word-taken decision, into the clock
gate enables of the head entry's counts. After the clock tree and its
repair the worst setup slack at slow was +0.053 ns, and global routing had
no overflow on any layer, with setup slack +0.075 ns and hold +0.053 ns
after its repair. The post-route repair split five
drivers over their fanout limit, one of them a reset buffer to which
antenna repair had given 13 diodes::

    route_eco: place15024/X drove 19 loads against 8, fanout_buffer_0 took 8
    route_eco: place15024/X drove 19 loads against 8, fanout_buffer_1 took 8

The final database gives::

    final timing: mode func corner slow setup 0.1640 hold 0.1088 ns
    final timing: mode func corner fast setup 2.5086 hold 0.0228 ns
    final timing: mode shift corner slow setup 19.0814 hold 0.1088 ns
    final timing: mode shift corner fast setup 19.5022 hold 0.0228 ns
    final fanout: mode func corner slow drivers over their limit 0

The worst clock-gating check at slow runs from head_select to the gate of
entry 8, region 0, with 0.523 ns of slack.

2.2 Height
----------

``make cell-area`` on the final database gives 836,382 um2 of standard
cells without fill, 53,975 um2 more than release 1.2 (run 24), and 7,949
scan flops of 504,871 um2. At 52% that area needs 583.40 um, which rounds
up to 155 rows, 585.90 um, by the rule of specification section 10.4. The
pass at 589.68 um is one row higher than the rule gives.

2.3 Placement at 585.90 um
--------------------------

``.ci/run`` on a clean clone of commit beb50c8, which is main with
DIE_HEIGHT at 585.90 um, pinned to cores 12 and 13, placed the block at
the new height, and ``flow-check`` failed on legalization::

    global           cells  38386  mean   2.348 um  largest 159.424 um  (place17575)
    setup_repair     cells  38400  mean   0.014 um  largest  11.340 um  (place17580)

Three repair buffers that repair left in the SRAM keep-out corner under
the side box moved 108 to 159 um, past the side box. Two of them stand 61
and 64 um from the fence, just beyond the 60 um within which a buffer joins
the fence by its loads, and the third drives a load outside it. Four
central flops at the seam of the column and the side box moved 19.4 to
21.0 um. The run was stopped there, and main keeps 589.68 um, at which the
same flow passes the gate (section 1). Commit beb50c8 is not on main.

2.4 Base sign-off
-----------------

Sign-off with ``--record`` on cores 0 to 3 ended::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 1 of 4 locked files are missing or changed: tb/rdo_periphery_tb.sv
    FAIL  electrical   17 of 19 items passed, 895 s
            fail slew/func/slow_1p08V_125C: 6 pins over; worst _22303_/A 2.768 ns (at most 2.507), _22294_/A1 2.768 ns (at most 2.507)
            fail slew/shift/slow_1p08V_125C: 6 pins over; worst _22303_/A 2.768 ns (at most 2.507), _22294_/A1 2.768 ns (at most 2.507)
    PASS  slack        42 of 42 items passed, 898 s
    PASS  bench        16 of 16 items passed, 1107 s
    PASS  gatesim      24 of 24 items passed, 2503 s
    PASS  mutants      2 of 2 items passed, 2715 s
    PASS  drc          3 of 3 items passed, 3937 s
    SIGNOFF FAIL rdo_periphery (not signed off): 27 passed; failed: lock, electrical; not applicable: frozen, rebuilt, levels, faults, record

The lock fails on the revised testbench file, which signoff/pending lists.
The slew limit fails on two nets that no repair after the clock tree had
seen: the output of _22292_ (2.768 ns at its three loads) and that of one
gate of the frame builder's fill logic (2.540 ns at place14505/A). The
post-route repair buffers a driver over its capacitance limit, but not one
over its slew limit. A change that also buffered every driver over its
slew limit, with the same 3% margin, was run from the routed database in a
copy of the build folder. It buffered both drivers, but the flow's final
report still gave 2.77 ns at _22292_'s output, the cause was not found in
the time left, and the change was not kept. Every other check passed. The setup slack is 0.164 ns
in func mode at slow, the hold slack 0.023 ns at fast, and all 370 clock
gates meet their checks (setup 0.523 ns at slow, hold 0.224 ns at fast).
The draw caught 28 of 30 and 18 of 20, with one more mutant proved to
change no output; the four survivors are the proved rows of specification
11.1. Coverage is 100% of lines and branches, the workload's power 52.8 mW
at typical against the goal of 76.9 mW, the static drop 0.13%, and DRC and
LVS are clean. ``make check-all`` ended OPEN on check-aspect alone, with
the flow's eight final slacks within 5 ps of sign-off's and a utilization
of 51.44%.

2.5 ECO revision
----------------

The ECO flow applied the patches of ``eco/`` to the new base's RTL and patched run 27's
base database: 11 new registers, 168 of 185 patch points, 643 cells added
after repair. Its timing stage buffered the same two drivers that the
base's sign-off finds over the slew limit, and resized 17 patch cells,
but the setup slack at slow stayed negative::

    eco: _22292_ drives _06364_, buffered
    eco: 17 cells resized, 2 buffers inserted
    final timing: mode func corner slow setup -0.6357 hold 0.1219 ns
    final gating: mode func corner slow gates 370 checked 370 setup 0.4662 hold 0.6742 ns

Sign-off with ``--record`` on cores 4 to 7 ended::

    FAIL  lock         2 of 3 items passed, 0 s
    FAIL  slack        41 of 42 items passed, 656 s
            fail setup/func/slow_1p08V_125C: -0.6357 ns (at least 0), g_region[2].u_region.pending[1]$_DFFE_PN0P_/Q to g_region[2].u_region.done_fault$_DFF_PN0_/D; 4 of 16577 endpoints miss
    PASS  electrical   19 of 19 items passed, 653 s
    PASS  frozen       3 of 3 items passed, 185 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  drc          3 of 3 items passed, 4561 s
    SIGNOFF FAIL rdo_periphery_eco (not signed off): 28 passed; failed: lock, slack; not applicable: rebuilt, levels, faults, record

The failing path runs through region 2's pending-column scan of the base
(about twenty gates, to 6.92 ns), then into two base gates that the patch
kept and that now drive the patch cells over long wires: a NAND4 of
drive 1 with 68 fF (1.08 ns, slew 1.24 ns) and a NOR2 of drive 1 with
82 fF into done_fault (0.85 ns, slew 1.06 ns). The ECO's timing stage
resizes only patch cells, so those two gates kept their drive. Region 2's
logic is spread wider than in release 1.2, because the fence's side box
now takes the room beside the column. The ECO added 645 cells against the
goal of 797, moved none and removed 139. Every other check passed: the
draw caught 28 of 30 and 18 of 20 with the base's four proved survivors,
coverage is 100%, and the workload's power is 54.0 mW. ``make
eco-check-all`` ended OPEN on check-aspect alone, with the flow's eight
final slacks within 5 ps of sign-off's and a utilization of 51.68%.

2.5 Proofs and bench bad cases
------------------------------

The proofs branch of ``make signoff`` ran from a fresh clone of commit
446d110, whose RTL, bench, proofs and equivalence checks the later commits
of this run leave unchanged, with an empty HOME, pinned to cores 8 to 11::

    env -u PDK_ROOT -u FLOW_HOME -u PDK HOME=<empty folder> taskset -c 8-11 \
        make signoff-proofs

It ended with status 0 in 4,730 s. Every proof passed, every cover was
reached and every bad case failed as it must, among them::

    GATING strobe_manager bmc PASS in 0:16:35 (995)
    GATING strobe_manager reach PASS in 0:00:10 (10), gating_strobe_manager.slot_counts_again at step 25
    EQUIV region_unit bmc PASS in 0:42:22 (2542)
    EQUIV strobe_manager bmc PASS in 0:52:41 (3161)
    EQUIV strobe_manager reach PASS in 0:00:11 (11), equiv_strobe_manager.refilled_after_loss at step 23
    GATING PASS: 17 checks
    EQUIV PASS: 12 checks
    BENCH PASS: every count mutant fails test=bufferfull,seed=6,verilator+noassert, which passes unmutated
    BENCH PASS: the ready count mutant fails test=bufferfull,seed=6,verilator+noassert in each of regions 0 to 7
    BENCH PASS: with one more slot entry the word count check fails on 2 counts
    BENCH PASS: the frozen RTL of 45a8bda fails the test-mode check alone
    ECO BENCH PASS: the mode-on runs fail on the frozen RTL

2.6 Continuous integration
--------------------------

``.ci/run`` on a clean clone of commit d30fabc, with an empty HOME and the
locked files beside it, pinned to cores 12 and 13, passed in 1,122 s while
both sign-off runs and the proofs held cores 0 to 11. A clean clone of
5a64611 had passed in 1,181 s beside the base flow earlier in the run.

