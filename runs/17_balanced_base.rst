.. ---------------------------------------------------------------------------
.. 17_balanced_base.rst  Base with balanced clock and sign-off's corners
.. ---------------------------------------------------------------------------

==================================================
Run 17: Base with Balanced Clock and Corners
==================================================

1 Setup
=======

Run 17 was the flow of commit 4100495 from placement to the final database,
8 threads on eleven cores, with release 1.0's synthesis and floorplan. It
carries the fixes of run 16: the SRAM ties and the mask hop registers placed
by rule, setup repair buffers joined to the central fence, the post-route
repair joining only its own cells, and the matrix port buffers made delay
cells. The post-route stage was then run again at commit 9d12583, which
reads the routed parasitics before the constraints, and gave the same final
database (MD5 d18c006f1e61a01e5ac1c1df566a26db).

2 Results
=========

2.1 Flow
--------

Placement's largest legalization moves were 14.1 um (global) and 5.2 um
(setup repair), and the placement gate and the early sign-off run passed.
The tree stage added the same 34 balance buffers as run 16. The 1,408
matrix port buffers became delay cells, after which hold repair found 11
endpoints to mend in func mode and 20 in shift mode, against 1,414 in run 16.
Global routing had no overflow (22% of the capacity used) and estimated
0.057 ns of setup and 0.069 ns of hold slack. Detailed routing ended with 0
violations and no antenna. The post-route repair found no capacitance,
setup or hold violation and changed nothing. Read before the constraints,
its parasitics gave 0.5943 ns of setup and 0.0260 ns of hold slack. In the
first pass, which read them after the constraints, the port delays took
another reference register, and it read 0.0471 ns of hold.

The flow's final timing, each mode and corner in a session of its own, is
given in the next table.

======  ======  ==========  =========
Mode    Corner  Setup (ns)  Hold (ns)
======  ======  ==========  =========
func    slow        0.5943     0.2131
func    fast        2.5277     0.0266
shift   slow       19.0671     0.1472
shift   fast       19.5031     0.0262
======  ======  ==========  =========

2.2 Clock
---------

The next table gives the clock arrival at the registers before and after
(make check-clock, which takes off the 5% derates). Run 15 is read here with
sign-off's SPEF files of its own database, so that both runs are read at
sign-off's corners.

=============================  ==============  ==============
Figure                         Run 15          Run 17
=============================  ==============  ==============
registers, slow (ns)           2.129 to 2.720  2.430 to 2.788
mean and skew, slow (ns)       2.536, 0.591    2.686, 0.358
registers, fast (ns)           0.934 to 1.185  1.068 to 1.214
mean and skew, fast (ns)       1.107, 0.252    1.170, 0.146
region 3 skew, slow (ns)       0.527           0.074
region 4 skew, slow (ns)       0.552           0.077
=============================  ==============  ==============

The central column's own spread (0.315 ns at slow) is that of its register
file behind clock gates and did not change. Regions 6 and 7 keep 0.25 and
0.29 ns at slow, which is the spread of their leaves, not of a root.

2.3 Hold buffers and the worst paths
------------------------------------

Run 15 had 257 hold buffers, 5 of them on paths with less than 0.3 ns of
setup slack, among them the 0.75 ns delay cell that ended its worst path.
Run 17 has 31, none on such a path (flow/final_timing.tcl). The ten worst
setup endpoints in func mode at slow are given in the next table. Both
columns were read by flow/final_timing.tcl on each run's database with
sign-off's own SPEF files, where the worst slack equals sign-off's.

=====  ============================================  ========  ============================================  ========
Rank   Run 15 endpoint                               Slack     Run 17 endpoint                               Slack
=====  ============================================  ========  ============================================  ========
1      g_region[4].u_region.grant_address[2]         0.0126    g_region[2].u_region.grant_address[4]         0.5943
2      g_region[4].u_region.grant_address[6]         0.0157    g_region[2].u_region.grant_address[3]         0.6431
3      g_region[4].u_region.grant_address[7]         0.0599    g_region[3].u_region.fault_marked             0.7749
4      g_region[4].u_region.grant_address[3]         0.1099    g_region[1].u_region.grant_address[1]         0.7984
5      g_region[4].u_region.grant_address[9]         0.1600    g_region[0].u_region.grant_address[3]         0.8054
6      g_region[4].u_region.grant_address[8]         0.3200    g_region[6].u_region.grant_address[2]         0.9367
7      g_region[4].u_region.grant_address[4]         0.4489    g_region[7].u_region.read_data[8]             0.9487
8      g_region[7].u_region.grant_address[4]         0.5042    g_region[6].u_region.grant_address[4]         0.9672
9      u_strobe_manager.word_count[25]               0.5147    g_region[7].u_region.read_data[10]            0.9854
10     u_strobe_manager.word_count[26]               0.5172    g_region[6].u_region.grant_address[9]         0.9917
=====  ============================================  ========  ============================================  ========

Slacks are in ns. The worst path of run 17 starts at region 2's
column_mask[1], now beside its loads, and runs through the grant logic to
grant_address[4]. Its last net is 0.09 pF, because the address register
stands 0.5 mm from the grant logic that feeds it. It carries no hold delay
cell.

2.4 Estimates against routed timing
-----------------------------------

flow/stage_margin.py compared the slack of the 500 endpoints with the least
routed slack at each stage with their routed slack. The next table gives
the amount by which each stage read them better than routing, at the 90th
and 99th percentile and at most.

==============  =====  ========  ========  ========  ========
Stage           Check  Median    90%       99%       Most
==============  =====  ========  ========  ========  ========
after the tree  setup  -0.360    0.032     0.135     0.355
after the tree  hold    0.004    0.025     0.092     0.400
global route    setup  -0.747    0.042     0.345     1.002
global route    hold    0.010    0.045     0.060     0.396
==============  =====  ========  ========  ========  ========

All figures are in ns. The largest are long wires that the estimates read
lighter than extraction (run 16) and scan paths, whose wiring the chain
order sets after the estimates. The global routing stage's setup margin was
raised from 0.03 to 0.05 ns after this run, so that it covers the 90th
percentile as the tree stage's 0.05 ns does. A rerun of that stage up to
its setup repair on this run's tree database read 0.0572 ns before the
repair, which then found no violation at 0.05 ns either, so the raise
changes nothing in this database.

3 Sign-off
==========

``signoff run signoff/rdo_periphery.toml --record`` on run 17's database
gave SIGNOFF PASS with 29 checks passed (DRC 0 markers in 3,945 s, LVS
pass, goals 2 of 2; record not applicable because it wrote
runs/signoff.csv). The flow's final slack equalled sign-off's in all eight
figures (``make check-correlation``, 0.0 ps). Sign-off's clock figures were
2.686 ns of latency, 0.358 ns of skew, 0.255 ns of port skew and 46 ps of
clock slew, against run 15's 2.616, 0.591, 0.408 ns and 56 ps. Power on
the workload was 85.4 mW and the static drop 0.11%.

The hand-off views of run 17 were written by ``make views`` and read back by
``make check-views`` (pass, with the two SPEF files at 480.5 pF and
377.5 pF of wire) and ``make check-views-bad`` (fails on all 8 planted
faults). The project's checks were run by ``make check-all``.

4 ECO on Run 17
===============

The ECO stages took the new parasitic corners: each of their
extractions writes one SPEF per corner, the repair after routing reads the
two corners' files, and the final database is timed in each mode and corner
as the base is. Nothing else changed. The size goal follows the base, 2% of
its 46,685 placed cells (933). ``make eco-final`` ran twice from run 17's
final database, each with 4 threads on four cores of its own, and gave the
same final database (MD5 1c99ab7017bb971a858e13efd780d932) and the same
database after every stage. The two GDS files differ only by the dates that
they carry.

The patch and its repair added 622 cells (609 in release 1.0), the
repair after routing resized 16 patch cells, and 1 antenna net was
repaired. The final timing is given in the next table.

======  ======  ==========  =========
Mode    Corner  Setup (ns)  Hold (ns)
======  ======  ==========  =========
func    slow        0.4204     0.2131
func    fast        2.5262     0.0258
shift   slow       19.0765     0.1540
shift   fast       19.5062     0.0255
======  ======  ==========  =========

``signoff run signoff/rdo_periphery_eco.toml --record`` with every group but
drc and lvs passed all 28 (SIGNOFF PARTIAL, as --only gives): cells added
622 and moved 0 against 933, coverage 100% and 100%, mutants 29 of 30 and
18 of 20, and it wrote the ECO's rows of runs/signoff.csv. DRC and LVS of
the ECO come from run 18.
