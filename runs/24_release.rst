.. ---------------------------------------------------------------------------
.. 24_release.rst  Release 1.2: make signoff of both revisions
.. ---------------------------------------------------------------------------

==================================================
Run 24: Release 1.2, Both Revisions
==================================================

1 Setup
=======

Run 24 is the literal ``make signoff`` of commit c905f89, the first commit
after the revised testbench became the locked copy. That commit removes the
project's handling of a listed lock file (the ``lock:files`` row of
``signoff/pending``, ``checks/lock_listed.py`` and its bad case), so that
CI's ``function`` and ``early`` take the sign-off command's own verdict
again, and ``signoff/pending`` holds the check-aspect row alone. The later
commits of release 1.2 change only the README, doc/ and runs/.

The run was started by these command lines, in a fresh clone, with a new
empty build folder (a link to an empty folder under /var/cache), an empty
HOME, no PDK_ROOT or FLOW_HOME set and the locked limits beside the clone::

    git clone main rdo_r24/main && cd rdo_r24/main && git checkout c905f89
    ln -s <empty folder under /var/cache> build
    env -u PDK_ROOT -u FLOW_HOME -u PDK HOME=<empty folder> taskset -c 0-11 make signoff

The make was given no variable, so the base flow ran at its default of 8
threads and the ECO flow at 4. make signoff ran its three branches side by
side on 12 cores: the base to its GDS, views, sign-off and project checks;
the ECO from the base's final database to its GDS, views, sign-off and
project checks; and every proof with its bad cases and the bench's bad
cases.

Beside the make, on cores 12 to 14, ``signoff run --release`` was run on
each revision of the same build once its views existed, each with its own
output folder::

    signoff run signoff/rdo_periphery.toml --release --out build/signoff-release-base
    signoff run signoff/rdo_periphery_eco.toml --release --out build/signoff-release-eco

2 Results
=========

2.1 Verdicts
------------

make signoff ended with exit 0 after 123 minutes (7,420 s). The branches
reached these points, in minutes from the start of the make (file times of
the build folder):

=============================================  =========
Point                                          Minutes
=============================================  =========
base final database                            29
base GDS and views                             32
base sign-off ended                            88
base project checks ended (``check-all``)      95
ECO final database                             65
ECO views                                      66
ECO sign-off ended                             117
ECO project checks ended (``eco-check-all``)   123
proofs and bad cases ended (last file)         53
=============================================  =========

The base's sign-off and project checks ended::

    PASS  mutants      2 of 2 items passed, 660 s
    PASS  drc          3 of 3 items passed, 3271 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rdo_periphery: 30 passed; not applicable: frozen, rebuilt, levels, faults
    CHECK views PASS
    CHECK correlation PASS: 8 slacks within 5 ps of sign-off
    CHECK all OPEN, listed in signoff/pending: check-aspect

The ECO's sign-off and project checks ended::

    PASS  frozen       3 of 3 items passed, 163 s
    PASS  drc          3 of 3 items passed, 2987 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rdo_periphery_eco: 31 passed; not applicable: rebuilt, levels, faults
    CHECK views PASS
    CHECK all OPEN, listed in signoff/pending: check-aspect

``check-all`` and ``eco-check-all`` ended OPEN on check-aspect alone (8.24
to 1 against 12 to 1 within 10%), the one row of ``signoff/pending``. Every
other project check and every bad case in them passed, among them
check-views, check-correlation and check-fanout-bad.

The proofs branch printed::

    BENCH PASS: the frozen RTL of 45a8bda fails the test-mode check alone
    BENCH PASS: with six slot entries the word count check fails: 2 counts missed
    BENCH: the bench of d11d67d catches 3 of 40 count mutants, this bench 40
    BENCH PASS: every count mutant fails test=bufferfull,seed=6,verilator+noassert, which passes unmutated
    ECO BENCH PASS: the mode-on runs fail on the frozen RTL
    GATING PASS: the read pointer gated on writes fails the region buffer check on the read address at step 3, in 0:00:00 (0)
    GATING PASS: 17 checks
    EQUIV PASS: the inverted busy gate fails the strobe manager check on busy
    EQUIV PASS: 11 checks

The mutant proofs printed 9 passes (8 proofs and one reach cover), and
each of their 8 bad cases failed as it must. The longest check was the ECO's bounded equivalence check of the
region unit, 46 minutes 2 s.

The release runs of the sign-off command printed::

    SIGNOFF PASS rdo_periphery: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rdo_periphery_eco: 31 passed; not applicable: rebuilt, levels, faults

They took 1,409 s (base) and 1,953 s (ECO), both with exit 0. They leave out
the kit's extra DRC rules above 10,000 cells, as their notes say (DRC took
620 s and 1,068 s there); the plain runs of the make checked those rules.

Every ECO session, eco_final.tcl among them, ended with exit status 0, and
each ran once (flow/eco/session.sh's last line in each log). No stage of
either flow exited nonzero, so the run says nothing new about the exit of
run 21's eco_final.tcl.

2.2 Repeatability
-----------------

The base's final database is byte for byte that of run 23 and of run 21's
folder rerun (MD5 4597ce57e1c9e04b6f970f89f65a6bdc), and the ECO's that of
run 23 (MD5 da9da6a43de8afc083882918913e5c4a). The views of both
revisions equal run 23's except the date line of each SPEF file and the
GDS header dates: KLayout's layout compare finds the two GDS files of each
revision equal. The picture of the base written by flow/final_image.tcl
from run 24's database is byte for byte runs/img/23_final.png, which is
therefore not committed again.

All 87 figures of the base's sign-off report and all 95 of the ECO's equal
run 23's, except the RTL simulation wall time (base 11.4 s against 16.8 s,
ECO 47.9 s against 31.6 s). The release runs gave the same figures as the
make's runs, again apart from that time (11.9 s and 30.1 s). No recorded
figure moved, so runs/signoff.csv stays as run 23 recorded it. The ECO's
RTL bench took 47.9 s in the make's sign-off, while the release run of the
base and the make's other branches ran beside it; sign-off noted that
over 40 s the gate-level and mutant checks are slow, and passed them.

2.3 Layout
----------

Global routing of the base had no overflow::

    Metal2          170857         74325           43.50%             0 /  0 /  0
    Metal3          305779        124736           40.79%             0 /  0 /  0
    Total          1504900        317605           21.10%             0 /  0 /  0

Detailed routing ended with 0 violations and 0 antenna violations, and
sign-off's DRC with 0 markers in each revision. The worst func setup paths
at slow are::

    g_region[2].u_region.grant_address[4]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.4564    8.7801    0.6763 (MET)   base
    g_region[6].u_region.grant_address[8]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.3876    8.7252    0.6624 (MET)   ECO
    g_region[1].u_region.ready_count[4]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9.5582    8.8122    0.7460 (MET)   ECO, mode bit

The 338 clock gates' checks: base setup 1.4845 ns at slow and hold 0.2228
ns at fast; ECO 1.4816 ns and 0.2257 ns. No driver is over its fanout
limit in any mode and corner. The layout picture is runs/img/23_final.png.

3 Before and After
==================

The next table sets release 1.2 (run 24) against release 1.1 (run 18) and
against run 23. All figures are sign-off's, except utilization, which is
check_floorplan's (cells and SRAMs over the core outside the notch).

====================================  ============  ============  ============  ============  ============  ============
Figure                                1.1 base      run 23        1.2 base      1.1 ECO       run 23        1.2 ECO
====================================  ============  ============  ============  ============  ============  ============
setup, func, slow (ns)                0.5943        0.6763        0.6763        0.4204        0.6624        0.6624
setup, shift, slow (ns)               19.067        19.157        19.157        19.076        19.157        19.157
hold, func, fast (ns)                 0.0266        0.0250        0.0250        0.0258        0.0242        0.0242
hold, func, slow (ns)                 0.2131        0.1275        0.1275        0.2131        0.1235        0.1235
hold, shift, fast (ns)                0.0262        0.0251        0.0251        0.0255        0.0243        0.0243
hold, shift, slow (ns)                0.1472        0.1274        0.1274        0.1540        0.1235        0.1235
clock latency (ns)                    2.686         2.603         2.603         2.693         2.606         2.606
clock skew (ns)                       0.358         0.317         0.317         0.352         0.315         0.315
port skew (ns)                        0.255         0.191         0.191         0.254         0.190         0.190
clock slew at typical (ps)            46            75            75            46            75            75
logic cells                           35,028        27,250        27,250        35,318        27,599        27,599
placed cells                          46,685        36,689        36,689        47,209        37,136        37,136
cell area (um2)                       896,234       782,592       782,592       901,450       787,225       787,225
utilization outside the notch         52.44%        52.00%        52.00%        52.64%        52.19%        52.19%
die height (um)                       604.80        559.44        559.44        604.80        559.44        559.44
wire length (m)                       2.672         2.334         2.334         2.788         2.441         2.441
wire capacitance, slow and fast (pF)  480.5, 377.5  419.2, 329.4  419.2, 329.4  507.0, 398.3  441.4, 346.8  441.4, 346.8
power on the workload, typical (mW)   85.39         52.01         52.01         85.78         52.70         52.70
static IR drop                        0.11%         0.10%         0.10%         0.11%         0.10%         0.10%
DRC markers                           0             0             0             0             0             0
coverage, lines and branches          100%, 100%    100%, 100%    100%, 100%    100%, 100%    100%, 100%    100%, 100%
mutants caught, all and control       29/30, 17/20  28/30, 17/20  28/30, 17/20  29/30, 18/20  28/30, 17/20  28/30, 17/20
ECO cells added, moved, removed                                                 622, 0, 121   582, 0, 155   582, 0, 155
sign-off verdict                      PASS          FAIL (lock)   PASS          PASS          FAIL (lock)   PASS
====================================  ============  ============  ============  ============  ============  ============

Every figure of release 1.2 equals run 23's, since both final databases are
the same bytes. Against release 1.1, the height, the power and the cell
counts fall by the clock gating, the removed assertion history registers
and the shared tie cells (specification, sections 10.4, 10.5 and 10.10).
The clock slew at typical rises from 46 to 75 ps, within the 150 ps
limit.

4 CI
====

``.ci/run`` on a clean clone of c905f89, with an empty HOME and the locked
files beside it, pinned to cores 12 and 13, passed in 968 s (16.1 minutes)
while run 24's make used cores 0 to 11. The function checks' lock passed
(3 of 3 items), and the mutant draw took 665 s of them. A second run, the
same way after run 24 had ended, on an otherwise idle machine, passed in
903 s (15.1 minutes), with the function checks ending at 11.6 minutes (the
draw 689 s) and the fast equivalence checks of the gated units last. Both
are within the 20 minutes aimed at.

5 Not Checked
=============

DRC density was not checked, and the SRAMs are black boxes in DRC and LVS.
The release runs of the sign-off command leave out the kit's extra DRC rules
above 10,000 cells, which the plain runs of make signoff did check. The
aspect ratio misses its limit (``signoff/pending``). The README's open items
list the rest.
