.. ---------------------------------------------------------------------------
.. 14_base_signoff.rst  Clean make signoff of the base with its own checks
.. ---------------------------------------------------------------------------

==============================================
Run 14: Clean make signoff of the Base
==============================================

1 Setup
=======

Run 14 repeated run 12 at commit 3c40c5c, which carries the fix of
check-pins. It was the literal ``make signoff THREADS=8`` in a fresh clone,
with an empty build folder (a link to an empty folder under /var/cache), an
empty HOME, no PDK_ROOT or FLOW_HOME set, pinned to eight cores. The locked
limits lay beside the clone this time, so the lock check ran. At that commit
make signoff built and signed off the base revision only.

2 Results
=========

The run took 72 minutes from the clone to the last check, 42 of them in the
DRC deck. Its final database is byte for byte the one of runs 11 and 12
(same MD5), so every layout figure of run 12 stands. The GDS differs only
in its time stamp. Sign-off gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 566 s
    PASS  drc          3 of 3 items passed, 2502 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rdo_periphery: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's checks that followed in the same make passed, with the one
listed miss::

    CHECK scan PASS
    CHECK xprop PASS
    CHECK clock PASS: build/checks/clock.txt
    CHECK topmetal PASS
    CHECK pins PASS
    CHECK floorplan PASS
    CHECK aspect FAIL: see the lines above
    CHECK views PASS
    CHECK scan-bad PASS: the cut netlist fails the check (chain 3 (clk, 1029 flops): ...)
    CHECK xprop-bad PASS: tests/cases/checks/busy_without_reset.patch fails the check (unknown busy = x at 1.001 ns)
    CHECK views-bad PASS: the bad views fail the check on 7 planted faults
    CHECK all OPEN, listed in signoff/pending: check-aspect

make signoff ended with exit 0. The record check found every figure equal
to runs/signoff.csv (setup slack 0.01262 ns, hold slack 0.012524 ns,
power 84.126 mW, cell area 884,711 um2), so the file was left as it is.

The next table compares the worst slacks with run 12, from the two sign-off
reports.

===============================  ==============  ==============
Figure (ns)                      Run 12          Run 14
===============================  ==============  ==============
setup, func, slow                0.0126          0.0126
setup, shift, slow               19.129          19.129
hold, func, fast                 0.0352          0.0352
hold, func, slow                 0.1396          0.1396
hold, shift, fast                0.0125          0.0125
hold, shift, slow                0.0701          0.0701
===============================  ==============  ==============

The layout is run 12's (img/12_route.png).

3 Not Checked
=============

DRC density was not checked. The SRAMs are black boxes in DRC and LVS.
The release bars (``signoff run --release``) are recorded with the release
run.
