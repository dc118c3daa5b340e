.. ---------------------------------------------------------------------------
.. 15_release.rst  Release 1.0: make signoff of both revisions
.. ---------------------------------------------------------------------------

==================================================
Run 15: Release 1.0, Both Revisions
==================================================

1 Setup
=======

Run 15 was the literal ``make signoff THREADS=8`` in a fresh clone of
commit c5345be, with an empty build folder (a link to an empty folder under
/var/cache), an empty HOME, no PDK_ROOT or FLOW_HOME set, the locked limits
beside the clone, and pinned to 14 cores. At this commit make signoff runs
three branches side by side: the base to its GDS, views, sign-off and
project checks; the ECO from the base's final database to its GDS, views,
sign-off and project checks; and every proof with its bad case. The ECO
flow ran on 4 threads.

2 Results
=========

2.1 Verdicts
------------

The run took 114 minutes and make signoff ended with exit 0. Every proof
and its bad case passed (6 mutant proofs, 5 bad cases, 11 equivalence
checks and their bad case), the region unit's bounded equivalence check
being the longest at 13 minutes. The two sign-off runs and the project's
checks ended::

    SIGNOFF PASS rdo_periphery: 30 passed; not applicable: frozen, rebuilt, levels, faults
    CHECK all OPEN, listed in signoff/pending: check-aspect
    SIGNOFF PASS rdo_periphery_eco: 31 passed; not applicable: rebuilt, levels, faults
    CHECK all OPEN, listed in signoff/pending: check-aspect

DRC took 2,811 s for the base and 3,156 s for the ECO, with 0 markers
each, and LVS passed on both. The record check passed 17 of 17 figures for
the base and 18 of 18 for the ECO. The mutant checks gave::

    base  29 of 30 (all), 17 of 20 (control)
    ECO   29 of 30 (all), 18 of 20 (control)

The base's four survivors and the ECO's three are the ones that the proofs
of specification section 11 answer.

``signoff run --release`` was then run on run 15's build for each
revision, each with its own output folder. Both gave SIGNOFF PASS
(base 30 checks passed, ECO 31). The release runs leave out the kit's extra DRC rules
above 10,000 cells, as their notes say.

2.2 Base revision
-----------------

The base's final database is byte for byte that of runs 11, 12 and 14
(same MD5), so its layout figures are run 12's and its sign-off figures
equal run 14's.

2.3 ECO revision
----------------

The ECO stages gave the figures of the next table, from the stage logs and
the ECO sign-off report.

===========================================  ==============
Figure                                       Run 15
===========================================  ==============
patch cells (copied cones and patch points)  545
cells swept                                  120
repair buffers of the changed nets           63
slew buffers after routing                   1
patch cells resized after routing            17
antenna diodes                               20
cells added (sign-off count)                 609 (limit 953)
cells moved (sign-off count)                 0 (limit 953)
base cells resized                           0
fill cells kept, removed, added              108,057, 914, 988
logic cells (synthesis)                      35,318
===========================================  ==============

The detailed router ended each round with 0 violations, and the antenna
check found no net over the rule after the first round of diodes.

The next table gives the worst slacks of sign-off before the ECO (the base)
and after it.

===============================  ==============  ==============
Figure                           Base            ECO
===============================  ==============  ==============
setup, func, slow (ns)           0.0126          0.0341
setup, shift, slow (ns)          19.129          19.129
hold, func, fast (ns)            0.0352          0.0357
hold, func, slow (ns)            0.1396          0.1434
hold, shift, fast (ns)           0.0125          0.0132
hold, shift, slow (ns)           0.0701          0.0810
clock skew (ns)                  0.591           0.600
port skew (ns)                   0.408           0.414
power on the workload (mW)       84.13           84.55
cell area (um2)                  884,711         889,727
wire length (um)                 2,643,067       2,758,962
static IR drop                   0.10%           0.10%
===============================  ==============  ==============

The worst setup path of both is the base's region 4 grant path. The worst
hold figure of both is the removal check of reg_rst_n at its synchronizer
in shift mode at fast.

The ECO layout is shown below. The 546 cells whose names begin with eco_
lie in every eighth of the width (576 um each), 46 to 108 in each, among
the locked base cells.

.. image:: img/15_eco_route.png

2.4 Repeatability
-----------------

The patch stage of run 15 wrote a database whose instances, masters,
places and connections equal those of the development build of the same
patch, but whose bytes differ. The patch walks Python sets of names, whose
order follows the interpreter's hash seed, and that order sets the order of
the new objects in the database. Of four runs of the patch on the same
inputs, two gave each order. With PYTHONHASHSEED=0 two runs gave the same
bytes. The order steers the legalizer and the router, so run 15's ECO
database differs in detail from the development build's, which had also
given SIGNOFF PASS (setup slack 0.031 ns, hold slack 13.2 ps). The seed is
pinned in flow/eco/eco_flow.mk after this run. Release 1.0's ECO views are
run 15's.

3 Not Checked
=============

DRC density was not checked, and the SRAMs are black boxes in DRC and LVS.
The release runs of the sign-off command leave out the kit's extra DRC rules
above 10,000 cells, which the plain runs of make signoff did check. The
repeatability of the ECO stages after the patch at a fixed thread count was
not checked on its own.
