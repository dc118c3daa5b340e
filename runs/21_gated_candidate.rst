.. ---------------------------------------------------------------------------
.. 21_gated_candidate.rst  Release 1.2 candidate: both revisions at 559.44 um
.. ---------------------------------------------------------------------------

==================================================
Run 21: Release 1.2 Candidate, Both Revisions
==================================================

1 Setup
=======

Run 21 built both revisions of the clock-gated RTL at the new height of
559.44 um (148 rows) in a development build, with the flow scripts of
commit 2518fd0, which the later commits of this run leave unchanged. The
base flow ran on 8 threads (cores 0 to 7), the ECO on 4, each sign-off run
with ``--record`` beside them, and every proof with its bad case on cores
8 to 11 in a make of its own. A second ``make eco-final`` from the same
base database ran in a fresh clone of commit 2518fd0 on cores 8 to 11.

A first attempt at the literal ``make signoff`` of commit 2518fd0 was
stopped after 14 minutes. make's three jobs were all held by the long
bounded equivalence checks of the proof branch, and the base flow had not
started after synthesis. make signoff now runs the proofs in a make of
their own with two jobs (Makefile, signoff-proofs).

CI on commit 2518fd0 failed at the floorplan check. At 559.44 um, 60% of
the height computed in floating point lay 4e-14 um above the notch
keep-outs that the floorplan draws on the 1 nm grid, so the check found no
keep-out over the notch. The check now rounds the notch top to that grid.

2 Results
=========

2.1 Base
--------

Synthesis gave 29,101 cells with 27,250 logic cells and 7,545 flops, of
which 3,689 sit behind the 338 clock gates. The base reached its final
database in 26 minutes, and its final timing, each mode and corner in a
session of its own, equalled sign-off's in all eight figures (``make
check-correlation``). Sign-off ran with ``--record`` and ended::

    OPEN  bench        15 of 16 items passed, 276 s
    OPEN  coverage     1 of 2 items passed, 776 s
    PASS  slack        42 of 42 items passed, 778 s
    PASS  power        4 of 4 items passed, 1909 s
    PASS  ir           2 of 2 items passed, 2229 s
    OPEN  mutants      0 of 1 items passed, 2233 s
    FAIL  gatesim      22 of 24 items passed, 2349 s
    PASS  drc          3 of 3 items passed, 3744 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rdo_periphery (not signed off): 25 passed; failed: gatesim; open: bench, coverage, mutants

Every item that failed belongs to the bench run ``test=regreset,seed=11``.
Its last check reads each configuration register in capture mode and
expects the write data of the read itself, because test_mode opened every
clock gate up to release 1.1. The run fails there on the RTL, on the
synthesized netlist and on the final netlist, and while it fails no
coverage is measured and no mutant is drawn. The two gate-level items were
listed in signoff/pending after this run, beside the three that were listed
before it.

The project's checks (``make check-all``) passed except check-aspect,
which is listed: scan shift and the capture pulse (338 gates shut, 3,689
gated flops held), four-state reset, clock, TopMetal2 and notch, pins,
floorplan (52.00% at 559.44 um), views and correlation, and every bad case.

Global routing of the base used 21% of the capacity with no overflow, and
detailed routing ended with 0 violations. The worst func paths at slow end
in region 2's grant loop, as in release 1.1::

    g_region[2].u_region.grant_address[4]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.4564    8.7801    0.6763 (MET)
    g_region[2].u_region.grant_address[5]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.5502    8.8617    0.6885 (MET)

    Metal2          170857         74325           43.50%             0 /  0 /  0
    Metal3          305779        124736           40.79%             0 /  0 /  0
    Metal4          457479         33459            7.31%             0 /  0 /  0
    Metal5          570785         85085           14.91%             0 /  0 /  0

The layout picture of the base is runs/img/21_final.png.

2.2 Clock
---------

The clock arrivals at the registers (``make check-clock``, the flow's
extracted parasitics, no derates) are set against run 18's in the next
table (ns).

=====================================  ===============  ===============
Figure                                 Run 18           Run 21
=====================================  ===============  ===============
registers at slow                      2.430 to 2.788   2.412 to 2.729
mean at slow                           2.686            2.603
registers at fast                      1.068 to 1.214   1.053 to 1.190
mean at fast                           1.170            1.132
gated registers, mean at slow          2.454 (145)      2.585 (3,689)
clock gates' clock pins at slow        1.998 to 2.013   2.088 to 2.276
sign-off clock skew                    0.358            0.317
sign-off port skew                     0.255            0.191
sign-off clock slew at typical (ps)    46               75
=====================================  ===============  ===============

2.3 ECO
-------

The ECO patch, carried to the gated RTL, reached its final database 36
minutes after the base's, with 577 cells added, none moved and 155 swept,
against the goal of 725. Its sign-off with ``--record`` ended::

    PASS  frozen       3 of 3 items passed, 175 s
    PASS  slack        42 of 42 items passed, 321 s
    OPEN  mutants      0 of 1 items passed, 2861 s
    FAIL  gatesim      22 of 24 items passed, 3155 s
    PASS  drc          3 of 3 items passed, 3994 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL rdo_periphery_eco (not signed off): 26 passed; failed: gatesim; open: bench, coverage, mutants

Its failing and open items are the same run's. The project's checks on the
ECO database (``make eco-check-all``) passed except check-aspect, as on the
base, with 52.19% utilization and the flow's slack within 0.1 ps of
sign-off's. The ECO's worst setup path,
0.087 ns at slow, runs from the CONTROL mode bit in the register file to
region 1's ready count through the patch's gates, one of which drives
0.107 pF with a 1.1 ns transition (0.420 ns in release 1.1). Hold is 27.0
ps at fast in both modes, and the 338 gates' checks hold with 1.478 ns of
setup and 0.223 ns of hold.

A second ``make eco-final`` from the same base database, in a fresh clone
of commit 2518fd0 at 4 threads, gave byte-identical databases at every ECO
stage (final database MD5 b5430e5b...). Its first attempt stopped at the
last stage, eco_final.tcl, with exit status 1 and an empty log while five
DRC runs of the two sign-off runs shared the machine. make eco-final run
again in the same folder finished it. The cause was not found.

2.4 Proofs
----------

Every proof and bad case passed in a make of its own with two jobs: the
nine mutant proofs and eight bad cases, the 17 checks of the gated units
against the frozen RTL and their bad case (the top-level bounded check the
longest at 7 minutes), and the 11 ECO checks against the gated base and
their bad case (the region unit's bounded check at 80 half-cycle steps took
41 minutes).

2.5 CI
------

CI on commit 2518fd0 failed at the floorplan check (section 1). On commit
e30e33d, ``.ci/run`` in a clean clone with an empty HOME, pinned to cores
13 and 14 while the runs above used the other cores, passed in 2,658 s.
The README gives where the time goes.


3 Before and After
==================

The next table sets release 1.2's base (run 21) against release 1.1's
(run 18). Power is sign-off's at typical on the workload, split by ``make
power-report``. Areas are those of ``make cell-area``.

=====================================  ===============  ===============
Figure                                 Run 18           Run 21
=====================================  ===============  ===============
power on the workload (mW)             85.39            52.01
clock network (mW)                     34.13            20.27
flop clock pins (mW)                   39.39            19.51
flop data pins and outputs (mW)        7.31             7.75
logic (mW)                             3.97             3.89
SRAMs (mW)                             0.59             0.59
flops                                  8,281            7,545
gated flops                            145              3,689
clock gates                            10               338
scan flops (um2)                       525,949          479,210
logic (um2)                            232,648          177,720
ties                                   2,179            384
ties (um2)                             15,814           2,787
clock tree (um2)                       50,618           51,656
port buffers (um2)                     24,560           24,598
repair buffers (um2)                   45,249           41,635
hold buffers (um2)                     506              3,674
standard cells without fill (um2)      896,027          782,393
height (um)                            604.80           559.44
aspect ratio                           7.62 to 1        8.24 to 1
utilization (floorplan check)          52.44%           52.00%
wire length (m)                        2.672            2.334
ECO: cells added, moved, removed       622, 0, 121      577, 0, 155
ECO: power on the workload (mW)        85.78            52.71
ECO: setup, func, slow (ns)            0.420            0.087
=====================================  ===============  ===============

The power of each unit on the workload is given in the next table (mW).
The cluster builders, whose open-address and pending-cluster registers load
in 0.7% of the cycles, fell most.

=====================================  ===============  ===============
Unit                                   Run 18           Run 21
=====================================  ===============  ===============
region arbiters                        16.00            16.07
cluster builders                       18.39            6.86
region buffers                         2.83             1.61
region sequence registers              1.20             1.21
strobe manager                         3.14             1.31
frame builder                          1.68             1.68
register file and port                 0.18             0.18
reset synchronizers                    0.11             0.11
assertion history registers            4.35             0
clock tree                             34.11            19.54
flow buffers and ties                  2.82             2.85
SRAMs                                  0.59             0.59
=====================================  ===============  ===============

The worst slack of each mode and corner at sign-off and the clock-gating
checks of the final timing are given in the next table (ns). Release 1.1
had 10 gates, all in the register file.

=====  ======  ==============  ==============  ==============  ============
Mode   Corner  Setup run 18    Setup run 21    Hold run 18     Hold run 21
=====  ======  ==============  ==============  ==============  ============
func   slow    0.594           0.676           0.213           0.127
func   fast    2.528           2.530           0.0266          0.0250
shift  slow    19.067          19.157          0.147           0.127
shift  fast    19.503          19.524          0.0262          0.0251
=====  ======  ==============  ==============  ==============  ============

=====  ======  =================  ================  ===============
Mode   Corner  Gating setup       Gating hold       Gates checked
=====  ======  =================  ================  ===============
func   slow    1.4845             0.6455            338 of 338
func   fast    5.1469             0.2228            338 of 338
shift  slow    25.7421            0.6455            338 of 338
shift  fast    28.2592            0.2228            338 of 338
=====  ======  =================  ================  ===============


4 Not Run
=========

The literal ``make signoff`` of a release commit and ``signoff run
--release`` were not run, so release 1.2 is not named. Neither revision can
reach SIGNOFF PASS while the locked bench's test-mode check fails. The
official mutant draw and coverage were not made. A draw with the failing
run left out is recorded in specification section 11.1, for information.


5 Fanout After the Antenna Repair
=================================

The flow's final report of both revisions listed one repair buffer over
the fanout limit, while sign-off's electrical check passed with the same
buffer as its worst pin::

    place14757/X                              8     11     -3 (VIOLATED)
    fanout/func/slow_1p08V_125C  pass  0 pins over; worst place14757/X 8 (at most 8)

Placement repair made place14757 (sg13g2_buf_1) carry region 0's reset to
six flops and two buffers over 600 um, at exactly the limit of 8. The
routing stage's first antenna repair then put three diodes on that net, one
beside each of the three farthest gates, and no later stage repairs
fanout. Both tools count the same 11 pins. The Liberty gives every input
pin a fanout load of 1 by default, the diode's included, and the flow's
timer applies it. Sign-off sets the diodes aside and counts them as
capacitance, so its reading of 8 against 8 is right by its own rule, and
the flow's reading is the Liberty's literal count. No other driver of
either revision was over by either count.

The post-route repair now gives each driver that the diodes take over its
limit a buf_4 beside it, which takes the farther half of its loads
together with their diodes, and the final timing fails in every mode and
corner if any driver is over its limit by the Liberty's count. The bad
case (``check-fanout-bad``) puts one diode on a net of 8 loads in the final
database and fails, and run 21's own final databases fail the new check on
place14757. A copy of run 21's base folder was run again from the
post-route repair on cores 8 to 11 at 8 threads, which took 12 minutes
(the detailed router 3 of them), and the ECO from its patch stage on the
new base at 4 threads, which took 38 minutes. Synthesis and every stage up
to detailed routing were not run again.

The next table gives the flow's final figures before and after (ns, fanout
in pins). The base's slack is unchanged in every mode and corner. The
ECO's patch is the same (577 cells added), but its routing differs with
the base, and its setup at slow rose from 0.087 to 0.175 ns while its hold
at fast fell from 27.0 to 24.2 ps, on region 1's SRAM data input, which is
also the base's worst hold pin.

==========================  ================  ================  ================  ================
Figure                      Base run 21       Base rerun        ECO run 21        ECO rerun
==========================  ================  ================  ================  ================
place14757/X fanout         11 of 8           6 of 8            11 of 8           6 of 8
fanout_buffer_0/X fanout                      6 of 8                              6 of 8
drivers over their limit    1                 0                 1                 0
func slow setup, hold       0.6763, 0.1275    0.6763, 0.1275    0.0871, 0.1252    0.1746, 0.1236
func fast setup, hold       2.5301, 0.0250    2.5301, 0.0250    2.5324, 0.0270    2.5321, 0.0242
shift slow setup, hold      19.1566, 0.1274   19.1566, 0.1274   19.1566, 0.1251   19.1566, 0.1235
shift fast setup, hold      19.5240, 0.0251   19.5240, 0.0251   19.5240, 0.0270   19.5240, 0.0243
cells (without physical)    36,662            36,663            37,084            37,085
utilization                 52.00%            52.00%            52.19%            52.19%
==========================  ================  ================  ================  ================

The worst transition at slow on the two reset nets is 0.50 ns, against
1.33 ns on the one net before, and place14757 drives 79 fF instead of
211 fF. The worst recovery slack through the two buffers rose from 3.50 to
3.72 ns and the worst removal slack fell from 2.24 to 1.54 ns. Sign-off was
not run on the new databases, so check-correlation was not run either, and
neither were the hand-off views, DRC, LVS or the other project checks. Of
those, check-floorplan, check-pins, check-gating-bad and check-fanout-bad
passed on the new base, and check-floorplan and check-fanout-bad on the
new ECO.
