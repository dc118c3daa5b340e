.. ---------------------------------------------------------------------------
.. 12_clean_signoff.rst  Clean make signoff of the base revision
.. ---------------------------------------------------------------------------

==============================================
Run 12: Clean make signoff of the Base
==============================================

1 Setup
=======

Run 12 was the literal ``make signoff THREADS=8`` in a fresh clone of
commit c7c0ff9, with an empty build folder (a link to an empty folder
under /var/cache), an empty HOME and no PDK_ROOT or FLOW_HOME set, pinned
to eight cores. It carried the routed-database stage with the router
started before its edits and its antenna rounds (run 11), and the record of
runs/signoff.csv written from the same database. Its final database is
byte for byte the one that the repeat of run 11 gave, which shows that the
flow repeats exactly at a fixed thread count.

2 Results
=========

The flow reached the GDS in 50 minutes. route_eco buffered the three long
drivers and routed their stubs, with no router violation and no antenna.
Sign-off then gave::

    PASS  drc          3 of 3 items passed, 3967 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rdo_periphery: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

lock was not applicable because no locked limits lie beside the clone
(``signoff lock`` passes in the checkout). Coverage was 100% of lines and
branches, and the mutants check caught 29 of 30 and 17 of 20, with the
four survivors that the proofs of run 09 answer.

make signoff then ran the project's checks, and ended with exit 2::

    CHECK scan PASS
    CHECK xprop PASS
    CHECK clock PASS: build/checks/clock.txt
    CHECK topmetal PASS
    CHECK floorplan PASS
    CHECK aspect FAIL: see the lines above
    CHECK views PASS
    CHECK all FAIL: check-pins

check-pins stopped with a TypeError, because the floorplan rules it shares
had gained an argument and a result, and every bad case passed. With the
fix of commit 7c1f3dc, ``make check-all`` on a copy of run 12's build folder
passed check-pins (1620 pin shapes) and every other check and bad case, and
ended ``CHECK all OPEN, listed in signoff/pending: check-aspect``. The
literal make signoff therefore gave SIGNOFF PASS but did not end clean, and
must be repeated at a commit with the fix.

The main figures are compared with run 08, the last signed-off base, in
the next table. The figures are run 12's sign-off report's.

===============================  ==============  ==============
Figure                           Run 08          Run 12
===============================  ==============  ==============
core (um)                        4608 x 604.80   4607.04 x 597.24
utilization outside the notch    51.86%          52.01%
standard cells without fill      898,661         884,711
hold buffers                     1,181           257
largest legalization move (um)   48.4            15.4
setup slack, func, slow (ns)     0.403           0.013
setup slack, shift, slow (ns)    19.13           19.13
hold slack, func, fast (ns)      0.002           0.035
hold slack, func, slow (ns)      0.111           0.140
hold slack, shift, fast (ns)     0.006           0.013
hold slack, shift, slow (ns)     0.113           0.070
clock slew at typical (ps)       81              56
clock skew (ns)                  0.430           0.591
port skew (ns)                   0.327           0.408
static IR drop                   0.78%           0.10%
power on the workload (mW)       84.1            84.1
wire length (um)                 2,646,614       2,643,067
shapes outside the die           on 15 layers    none
===============================  ==============  ==============

The layout is shown below.

.. image:: img/12_route.png

3 Not Checked
=============

DRC density was not checked. The SRAMs are black boxes in DRC and LVS.
