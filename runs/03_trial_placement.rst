.. ---------------------------------------------------------------------------
.. 03_trial_placement.rst  Trial placement at STROBE_SLOTS 8
.. ---------------------------------------------------------------------------

==================================
Run 03: Trial Placement
==================================

1 Setup
=======

The netlist of run 01 at STROBE_SLOTS = 8 was placed at the trial height of
650.16 um with ``make flow-check place flow-image``, after the fixes of run
02. Timing is at slow_1p08V_125C in the func mode, with 5% derates, 225 ps of
setup uncertainty, ideal clocks and parasitics estimated from placement.
Scan enable and test mode were left free in placement and repair and held at
0 in the report. The reports are build/rdo_periphery/reports/place_timing.rpt,
place_density.txt and place_ir.rpt.

2 Floorplan
===========

The floorplan script placed the SRAMs as follows. Three SRAMs and two 30 um
gaps fill x = 0 to 1320 um exactly, so the left ones cannot move nearer
their spans, and region 3's SRAM must sit right of the notch.

======  ======================  ================================
Region  SRAM x (um)             Offset from its span centre (um)
======  ======================  ================================
0       0.15 to 420.10          -77.9
1       450.10 to 870.05        -203.9
2       900.05 to 1320.00       -330.0
3       2314.00 to 2733.95      +508.0
4       2763.95 to 3183.90      +381.9
5       3213.90 to 3633.85      +255.9
6       3663.85 to 4083.80      +129.8
7       4113.80 to 4533.75      +3.8
======  ======================  ================================

The central fence (x = 1330 to 1843.2 um, y = 0 to 575.16 um) holds 10,159
cells of the central units and the synchronizers, and 747 repair buffers
joined it after repair.

3 Results
=========

The worst setup slack of each path group is given in the next table.

==================================  ==========  ===========================================
Path group                          Slack (ns)  Worst path
==================================  ==========  ===========================================
SRAM DOUT to read-data register     0.211       region 3, B_DOUT[14] to read_data[14]
region events to strobe manager     4.343
read enable to SRAM B_REN, B_MEN    3.498
read data to frame builder          2.687
region grant loop                   1.996       region 2, recovery_count[15] to [43]
frame builder choice loop           2.066       fill_region[6] to entry_word[69]
input ports                         2.397       mtx_valid[95] to column_valid[15]
output ports                        2.395       mtx_read[38]
bounded crossings (7.518 ns)        2.231
reset release (recovery)            -1.259      u_rst_sync to arbiter RESET_B
clk data paths                      -0.970      u_rst_sync to reg_file mask clock gates
==================================  ==========  ===========================================

The summary lines of the report read::

    wns max -1.259
    tns max -255.569
    worst slack min -0.411

Every setup miss starts at the core reset synchronizer. Its output, through
the test-mode bypass gate, reaches 8,662 RESET_B pins and the enables of the
mask clock gates in reg_file. repair_design built that net as a chain of nine
buffers, mostly sg13g2_buf_1 at a fanout of 7 or 8, and the path takes
8.2 ns::

    6    0.351    1.030    0.534    0.975 ^ u_rst_sync.rst_n_out_sg13g2_nand2_2_Y/Y (sg13g2_nand2_2)
    7    0.198    1.252    1.518    4.306 ^ place18219/X (sg13g2_buf_1)
    8    0.055    0.352    0.450    8.211 ^ place18138/X (sg13g2_buf_1)
                                     -1.259   slack (VIOLATED)

A repair_timing -setup on the same placed database, outside the flow, took
22 s and left WNS at -0.22 ns and TNS at -8.76 ns. Its worst paths were still
reset recovery, in the strobe manager, and two strobe manager word-count
paths at -0.04 ns. The flow's own stage has no timing repair yet.

The worst hold slack, -0.411 ns at slow and -0.18 ns at fast, is at the
SRAMs' A_DIN pins, whose 0.73 ns hold requirement at slow the adjacent
launch registers do not meet. No hold repair was run.

The placement figures are given in the next table.

====================================  ==================
Figure                                Value
====================================  ==================
utilization (cells and macros)        47.44%
standard-cell area                    875,775 um2
global placement overflow             0.0996
largest legalization move             217.1 um
peak density (48 x 65 um bins)        68.7%
central fence density                 58.2%
static drop VDD, VSS (estimate)       0.37%, 1.46%
====================================  ==================

The drop figures use the default activity, an ideal clock and the analyzer's
default feed points, at 118 mW in all, so they show only that the grid is
connected and well inside the 3% target.

4 Checks
========

``make flow-check`` passed in both modes (constraints read without a
warning, check_setup clean, macros fixed inside the core without overlap,
placement legal, every supply pin on VDD or VSS, check_power_grid on both
nets). check_floorplan.py passed on the placed database with utilization
reported only. The bad case tests/cases/flow/floorplan_bad.json failed on
each of its 14 planted faults, and the gate failed on both bad constraint
files (an exception on a missing port, and reg_clk deleted).

``signoff run signoff/rdo_periphery.toml --early
build/rdo_periphery/3_place.odb --out build/signoff-early-flow`` gave
SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passed.

5 Picture
=========

The left half holds regions 0 to 2, the central fence and the notch, and the
right half regions 3 to 7. The region logic gathers under the top edge, with
a thin row of read-data registers and ties above each SRAM's pin edge and an
empty band between.

.. image:: img/03_place_left.png

.. image:: img/03_place_right.png

6 Not Checked
=============

No clock tree, hold repair or routing was run, so the slack and drop figures
are early. The scan chains are not stitched. Until then every scan enable is
wired to scan_en and every scan input to its own flop's output. The
utilization target is not held at the trial height, and the empty band shows
that the final height will be lower.
