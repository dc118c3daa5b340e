.. ---------------------------------------------------------------------------
.. 22_eco_drive.rst  ECO setup repair and the final stage's log
.. ---------------------------------------------------------------------------

==================================================
Run 22: ECO Setup Repair and the Final Stage's Log
==================================================

1 Setup
=======

Run 22 rebuilt the layout ECO from run 21's base database, whose folder was
copied with its stamps, so that only the ECO stages ran. Every ECO run used
4 threads on cores 4 to 7. The unchanged flow (commit 2322632) ran first
and gave run 21's databases again. Setup repair margins of 0.45 and 0.6 ns
were then tried in two clones side by side. The flow with the margin of
0.6 ns (commit ff010c8) ran twice, in the working folder and in a fresh
clone with its own copy of the base, one after the other.

2 The Mode Bit's Path
=====================

Run 21's ECO signed off with 0.087 ns of setup slack at slow, on the path
from the CONTROL mode bit to region 1's ready count. The patch maps every
gate at drive strength 1, repair_design met the fanout limit with buf_1
cells, and setup repair stopped at its margin of 0.03 ns. From the mode
bit's output to the region's own logic the path took 4.2 ns at slow::

    Fanout   Cap    Slew   Delay    Time   Description
         5  0.097  0.617   0.753   3.464 ^ u_reg_file.truncation_mode$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         2  0.070  0.468   0.654   4.143 v eco_cell_14/Y (sg13g2_inv_1)
         3  0.036  0.195   0.375   4.523 v fanout18283/X (sg13g2_buf_1)
         8  0.163  0.839   0.778   5.303 v fanout18282/X (sg13g2_buf_1)
         1  0.107  1.097   1.134   6.454 ^ eco_cell_70/Y (sg13g2_nor3_2)
         3  0.122  0.151   0.452   6.936 ^ wire18274/X (sg13g2_buf_8)
         2  0.032  0.200   0.256   7.225 v eco_cell_69/Y (sg13g2_nor3_1)
         8  0.064  0.335   0.414   7.641 v fanout18243/X (sg13g2_buf_1)
                                   9.484   data arrival time (0.087 slack)

Setup repair in eco_place.tcl now works to a margin of 0.6 ns. Base cells
stay marked untouchable, so only the patch's cells and buffers change.
Eight endpoints stay under the margin at the placement estimate, and
repair_timing reports them with RSZ-0062. Seven are base endpoints of the
grant loops of regions 2 and 7 (0.47 to 0.59 ns, 0.68 ns and more at
sign-off), which may not change, and one is region 7's ready count (0.52
ns), for which repair found no further move. Against run 21's placement,
repair sized eight cells of the patch and its buffers up (eco_cell_14 to
inv_2, eco_cell_352 to inv_4 and fanout18282 to buf_2 among them) and added
five buffers. The same path then reads::

         5  0.118  0.750   0.843   3.556 ^ u_reg_file.truncation_mode$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         2  0.061  0.320   0.504   4.060 v eco_cell_14/Y (sg13g2_inv_2)
         3  0.040  0.215   0.363   4.423 v fanout18283/X (sg13g2_buf_1)
         8  0.150  0.394   0.482   4.906 v fanout18282/X (sg13g2_buf_2)
         1  0.109  1.105   1.038   5.943 ^ eco_cell_70/Y (sg13g2_nor3_2)
         3  0.123  0.152   0.481   6.424 ^ wire18274/X (sg13g2_buf_8)
         2  0.032  0.200   0.290   6.714 v eco_cell_69/Y (sg13g2_nor3_1)
         8  0.064  0.335   0.417   7.131 v fanout18243/X (sg13g2_buf_1)
                                   8.973   data arrival time (0.587 slack)

It is still the ECO's worst path. eco_cell_70 is the kit's largest NOR3 and
still drives 0.109 pF of wire with a 1.1 ns edge, which the repair left
once the margin was met. The next figures come from the final timing of
each build, which sign-off's timing checks equalled for the committed
margin.

=====================================  ===============  ===============  ===============
Figure                                 Run 21           Margin 0.45      Margin 0.6
=====================================  ===============  ===============  ===============
setup, func, slow (ns)                 0.087            0.549            0.587
worst ECO path, func, slow (ns)        0.087            0.555            0.587
setup, func, fast (ns)                 2.532            2.532            2.532
worst ECO path, func, fast (ns)        4.658            not read         4.824
hold, func, fast (ns)                  0.0270           0.0244           0.0243
hold, func, slow (ns)                  0.125            0.124            0.124
placement estimate after repair (ns)   0.033            0.408            0.469, ECO 0.520
patch cells resized after routing      11               12               9
cells added, moved, removed            577, 0, 155      579, n/a, n/a    582, 0, 155
standard-cell area (um2)               787,154                           787,197
wire length (m)                        2.441                             2.441
=====================================  ===============  ===============  ===============

With the margin of 0.45 ns the worst path at slow became a base path,
region 6's grant address at 0.549 ns, 0.13 ns below the base's own figure,
because the rerouted ECO nets ran beside it. The margin of 0.6 ns was kept.
Its worst fast-corner setup path is a base path, as in run 21, and its
worst hold at both corners is region 1's SRAM data input A_DIN[6].

Sign-off was run on the committed margin's database with ``--only
frozen,goals,timing`` and with ``--only placement,routing,antenna``::

    PASS  frozen       3 of 3 items passed, 57 s
    PASS  electrical   19 of 19 items passed, 118 s
    PASS  slack        42 of 42 items passed, 119 s
    ERROR goals        2 of 4 items passed, 0 s
    PASS  placement    3 of 3 items passed, 12 s
    PASS  antenna      1 of 1 items passed, 50 s
    PASS  routing      6 of 6 items passed, 204 s

It counted 582 cells added, 0 moved, 155 removed and 0 resized, within the
goal of 725. The two goals in error need the figures of the bench and the
placement check, which that run left out.

3 Repeatability
===============

The unchanged flow gave run 21's databases again at every stage
(eco_4_route.odb and 6_final.odb b5430e5b...). The two builds of the
committed flow gave the MD5 sums of the next table, the same in both
builds. The GDS holds the time at which it was streamed in each of its 236
library and structure headers, and each SPEF its time of writing on its
*DATE line, so these files differ between builds by those fields alone.
The table gives their sums with the dates set to zero or the *DATE line
left out, and strmcmp found the two GDS files equal.

=====================  ==================================  ===========
File                   MD5 in both builds                  Note
=====================  ==================================  ===========
1_synth.v              50b529ef6d3dc7da236663bc8d11e418
eco_1_patch.odb        c604d0f974d20c9858f9c9027c75c3bb    as run 21
eco_2_place.odb        625979ee6d05ec8e119c6d44532ccf15
eco_3_drt.odb          6c4bd2c5808257e92a2bd7d0808fa000
eco_3_route.odb        52484b3fe115a106b83cb98443c67b54
eco_4_edit.odb         661028be9dd586797f98a681fd30d1ab
eco_4_drt.odb          e9a8f547734f117345d3d129d91952cd
eco_4_route.odb        3c6645ecb913bb7cbf6da2c52bf7554a
6_final.odb            3c6645ecb913bb7cbf6da2c52bf7554a
6_final.def            7ed24bf54dd5978c49b33e7f28b544fd
6_final.v              dba1e45418541d92a18c833978065dd3
scan_chains.json       3d9f10614965dd8a6503e5dd13d50cd4
6_final_slow.spef      51494b4cbee5f6dffdf59851fe16ac74    no *DATE
6_final_fast.spef      4f4b37c9588a7fd63297bb736f42a7b1    no *DATE
6_final.gds            ada7f0f29a219e5fc44950950bfc5b4f    dates zero
=====================  ==================================  ===========

The trial clone with the same margin gave the same final database, so
three builds agree. Run 21's GDS files differ in the same way, and with the
dates set to zero the first build's, the second build's and this run's
repeat of it are equal.

4 The Empty Log of Run 21's Second Build
========================================

Run 21's record says that the second build's first try of eco_final.tcl
exited with status 1 and an empty log. The cause was not found. The files
of that build (a fresh clone, its build folder created at 10:48:31) and the
kernel log show the following.

* Every ECO stage's file was created exactly once. eco_final.tcl ran once,
  from 11:21:42.8, when its log was created, to 11:22:07.3, when the log
  was written. That log is complete (1,332 bytes, as in the first build),
  and the database equals the first build's. The make whose console was
  kept ran from 10:48:32 to 11:24:44 and ended with status 0.
* A second make started in the same folder at 11:22:08.8, 1.5 s after
  eco_final.tcl had ended. It copied and patched the sources again, streamed
  the GDS (11:22:10 to 11:22:18) and timed the base (11:22:19 to
  11:23:28), and stopped before the ECO's own reports, which the first make
  wrote (11:23:37 to 11:24:44). No console of it was kept. It fits the
  rerun that the record describes. Two makes in one build folder race on
  the same files, and each deletes and copies the patched sources when it
  starts, so a second make must wait for the first.
* OpenROAD writes its -log file only when it exits, so a running session's
  log is empty. A session killed by a signal left it empty too, in a test
  with TERM, INT, KILL, SEGV, BUS and ABRT (INT alone let it write). An
  empty 6_final.log was therefore what a look at the stage showed during
  its 25 s.

The following were ruled out. The kernel log holds every message since the
machine started on the day before, and it has no out-of-memory kill and no
fault of a process. A crash of eco_final.tcl would have ended with status
128 plus the signal, not 1. An OpenROAD error writes an ERROR line into
the -log file at exit, and a plain Tcl error leaves the lines before it
there, with the error itself on the console, which the recipe sent to
/dev/null. The log of that build ends with the session's last step, and
every file that the stage writes is present. The session needs 0.55 GB at
its peak on a machine of 47 GB. The free disk space at 11:22 is not known,
so a full disk was not excluded, though every file of both builds is
complete. No status 1 of an ECO stage is recorded in any file of that
build, so its source is unknown.

Every ECO session now writes its console to its log as it comes, through
flow/eco/session.sh, and ends the log with its exit status, the signal
that ended it, its time and its peak memory. A failure prints the log's
last 30 lines. The line that names a Tcl error, which the recipes sent to
/dev/null, is kept, and the loops of final timing and reports pass on a
session's own status instead of 1. The base flow keeps its own recipes.

5 Stage Times
=============

The next table gives the time of each ECO session of the first build of
the committed flow, with its peak memory, against run 21's first build.

=================================  ==========  ==========  ===============
Session                            Run 21 (s)  Run 22 (s)  Peak memory (GB)
=================================  ==========  ==========  ===============
synthesis                          59          52
patch (eco_patch.py)               56          48          0.59
placement and repair               55          63          0.95
routing                            587         561         2.86
antennas                           455         474         3.33
extraction                         19          13          0.31
slew and drive repair              43          34          0.92
routing of the edited nets         503         502         2.92
antennas of the edited nets        30          24          0.91
final database (eco_final.tcl)     36          22          0.55
final timing, four sessions        82          59          0.63
GDS                                5           6           0.59
reports of base and ECO            114         92          0.77
whole make eco-final               2,055       1,953
=================================  ==========  ==========  ===============

6 Not Run
=========

The whole sign-off of the ECO revision, its views and ``make
eco-check-all`` were not run, nor the base. The RTL, patch and bench are
unchanged, so the equivalence checks and the bench were not run again. The
ECO's worst path at fast was not read for the margin of 0.45 ns.
