.. ---------------------------------------------------------------------------
.. 18_release.rst  Release 1.1: make signoff of both revisions
.. ---------------------------------------------------------------------------

==================================================
Run 18: Release 1.1, Both Revisions
==================================================

1 Setup
=======

Run 18 was the literal ``make signoff THREADS=8`` in a fresh clone of
commit 1b8c9ab, with an empty build folder (a link to an empty folder under
/var/cache), an empty HOME, no PDK_ROOT or FLOW_HOME set, the locked limits
beside the clone, and pinned to 12 cores. make signoff ran its three
branches side by side: the base to its GDS, views, sign-off and project
checks; the ECO from the base's final database to its GDS, views, sign-off
and project checks, on 4 threads; and every proof with its bad case.

2 Results
=========

2.1 Verdicts
------------

The base reached its final database in 36 minutes and its GDS in 39, and
the ECO its final database 58 minutes after that. Every proof and its bad case passed (7 mutant proofs, 6 bad
cases, 11 equivalence checks and their bad case), the region unit's bounded
equivalence check being the longest at 27 minutes. The base's sign-off and
project checks ended::

    PASS  drc          3 of 3 items passed, 4384 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rdo_periphery: 30 passed; not applicable: frozen, rebuilt, levels, faults
    CHECK correlation PASS: 8 slacks within 5 ps of sign-off
    CHECK views PASS
    CHECK all OPEN, listed in signoff/pending: check-aspect

The ECO's sign-off and project checks ended::

    PASS  frozen       3 of 3 items passed, 226 s
    PASS  drc          3 of 3 items passed, 4101 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rdo_periphery_eco: 31 passed; not applicable: rebuilt, levels, faults
    CHECK views PASS
    CHECK correlation PASS: 8 slacks within 5 ps of sign-off
    CHECK all OPEN, listed in signoff/pending: check-aspect

make signoff ended with exit 0 after 172 minutes.

``signoff run --release`` was run on run 18's build for each revision, each
with its own output folder, beside the make::

    SIGNOFF PASS rdo_periphery: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rdo_periphery_eco: 31 passed; not applicable: rebuilt, levels, faults

The release runs leave out the kit's extra DRC rules above 10,000 cells, as
their notes say (DRC took 1,445 s there for the base and 947 s for the ECO).

2.2 Repeatability
-----------------

The base's final database is byte for byte that of run 17 (MD5
d18c006f1e61a01e5ac1c1df566a26db), which was signed off in full in its own
build, so the figures of run 17 and of its views are run 18's. The ECO's
final database is byte for byte that of the two builds of the ECO on run 17
(MD5 1c99ab7017bb971a858e13efd780d932), and so was the ECO's database after
its repair after routing (eco_4_edit.odb). Three builds of the ECO from the
same base, at 4 threads and the pinned hash seed, have thus given the same
bytes.

2.3 Before and after
--------------------

The next table compares release 1.0 (run 15) with release 1.1. All figures
are sign-off's, except the hold buffers, which flow/final_timing.tcl counts
on each database with sign-off's SPEF files.

=============================================  ==============  ==============  ==============  ==============
Figure                                         1.0 base        1.1 base        1.0 ECO         1.1 ECO
=============================================  ==============  ==============  ==============  ==============
setup, func, slow (ns)                         0.0126          0.5943          0.0341          0.4204
setup, shift, slow (ns)                        19.129          19.067          19.129          19.076
hold, func, fast (ns)                          0.0352          0.0266          0.0357          0.0258
hold, func, slow (ns)                          0.1396          0.2131          0.1434          0.2131
hold, shift, fast (ns)                         0.0125          0.0262          0.0132          0.0255
hold, shift, slow (ns)                         0.0701          0.1472          0.0810          0.1540
flow's setup at slow, func (ns)                0.444           0.5943
clock latency (ns)                             2.616           2.686           2.62            2.693
clock skew (ns)                                0.591           0.358           0.600           0.352
port skew (ns)                                 0.408           0.255           0.414           0.254
clock slew at typical (ps)                     56              46              56              46
hold buffers                                   257             31
hold buffers under 0.3 ns of setup slack       5               0
cell area (um2)                                884,711         896,234         889,727         901,450
utilization outside the notch                  52.01%          52.44%          52.18%          52.64%
wire length (um)                               2,643,067       2,672,041       2,758,962       2,787,514
power on the workload (mW)                     84.13           85.39           84.55           85.78
static IR drop                                 0.10%           0.11%           0.10%           0.11%
cells added and moved by the ECO                                               609, 0          622, 0
=============================================  ==============  ==============  ==============  ==============

The flow's own setup figure of release 1.0 came from one nominal
extraction at both corners. In release 1.1 it is the same as sign-off's.
The worst hold figure of release 1.0 was the removal check of reg_rst_n in
shift mode at fast. In release 1.1 it is the scan input of region 7's reset
synchronizer from scan_in[7], whose minimum input delay of 0 ns counts from
the mean clock arrival, in both modes at fast.

The ECO layout is shown below.

.. image:: img/18_eco_route.png

3 Not Checked
=============

DRC density was not checked, and the SRAMs are black boxes in DRC and LVS.
The release runs of the sign-off command leave out the kit's extra DRC rules
above 10,000 cells, which the plain runs of make signoff did check.
