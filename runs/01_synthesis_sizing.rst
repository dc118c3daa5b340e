.. ---------------------------------------------------------------------------
.. 01_synthesis_sizing.rst  Synthesis at STROBE_SLOTS 4, 8 and 16
.. ---------------------------------------------------------------------------

===============================
Run 01: Synthesis Sizing
===============================

1 Setup
=======

The working RTL (not yet committed) was synthesized with ``make synth
STROBE_SLOTS=N`` for N = 4, 8 and 16, all from the same sources and
scripts. Yosys maps to sg13g2 at slow_1p08V_125C with ABC's &nf script and a
7518 ps target, keeps register names, and maps every flop to a cell with a
scan twin (sg13g2_dfrbpq_1). logic_cells counts standard cells without
buffers and ties. The unit rows come from a second synthesis that keeps the
hierarchy, so their sum is close to, but not equal to, the flat count.

2 Results
=========

The flat netlists give the following figures. The area with scan flops
replaces each flop by its scan twin, and the trial height adds 20% to it for
the tree and repairs and holds 52% utilization outside the notch.

================================  ===========  ===========  ===========
Figure                            4            8            16
================================  ===========  ===========  ===========
logic_cells                       34,834       38,033       44,680
buffers (removed at floorplan)    2,850        3,172        3,844
flops                             8,258        8,662        9,458
cell area (um2)                   664,859      709,590      800,760
cell area with scan flops (um2)   784,726      835,321      938,045
central units with scan (um2)     119,943      170,562      278,160
trial DIE_HEIGHT (um)             623.70       650.16       706.86
aspect ratio                      7.4 to 1     7.1 to 1     6.5 to 1
================================  ===========  ===========  ===========

The logic cells of each unit, summed over its instances, are given in the
next table.

================  =========  ========  ========  ========  =====================
Unit              Instances  4         8         16        Flops (8)
================  =========  ========  ========  ========  =====================
cluster_builder   8          19,208    19,144    19,144    3,744
region_arbiter    8          7,968     7,584     7,808     2,680
strobe_manager    1          4,433     7,663     14,433    998
region_buffer     8          1,808     1,808     1,808     496
region_unit       8          1,352     1,352     1,352     304
frame_builder     1          1,336     1,334     1,336     232
reg_file          1          816       788       797       163
reg_port          1          176       176       176       42
================  =========  ========  ========  ========  =====================

3 Findings
==========

No value comes near the planned 31,000 cells. STROBE_SLOTS = 4 is nearest
with 34,834 logic cells (12% over), and 8 gives 38,033 (23% over). The
cluster builders hold half of the logic and 43% of the flops, and they do not
change with STROBE_SLOTS. The arbiter counts move by 5% between runs that do
not change the arbiter, which is the spread of ABC's mapping.

The central column (x = 1330 to 1843.2 um, from the bottom edge to 75 um
under the top) holds 281,600, 295,200 and 324,300 um2 at the three trial
heights. The central units with scan flops fill 43%, 58% and 86% of it
before the tree and repairs. At 16 the column cannot hold them, and at 8 it
reaches about 69% once 20% is added for the tree and repairs.

The trial height at 8 is 650.16 um, an aspect ratio of 7.1 to 1 against the
requested 12 to 1 (384 um). It is used for the trial placement (run 03).

4 Not Checked
=============

Synthesis gives no timing figure. The ABC spread means that counts differ by
a few percent from one RTL edit to the next, even in untouched units.
