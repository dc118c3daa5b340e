.. ---------------------------------------------------------------------------
.. 08_frozen_height.rst  Full pass at the frozen height of 604.80 um
.. ---------------------------------------------------------------------------

==========================================
Run 08: Full Pass at the Frozen Height
==========================================

1 Setup
=======

After the RTL freeze the height was set from run 07's final cell area to
604.80 um (160 rows), as the specification derives in section 10.4. The
flow of run 07 was run unchanged from the floorplan on, in a clean clone of
the repository, with ``make final views final-image DIE_HEIGHT=604.80
THREADS=8``, then judged with ``signoff run signoff/rdo_periphery.toml
--record`` and ``make check-all``.

2 First Attempt
===============

The first attempt at 604.80 um routed and met timing, but
``check-topmetal`` failed on the GDS::

    CHECK topmetal FAIL: 328 Metal1 shapes in the notch, within
    (1843.20, 362.66) to (2304.00, 362.88)

At this height the notch top (60% of 604.80 um, 362.88 um) falls exactly on
a row edge. The row above the notch was therefore kept, and half of its
bottom Metal1 rail (0.22 um) lay inside the notch. The floorplan script now
keeps every row at least half a rail above the notch top. The rows at the
trial height of 627.48 um are unchanged by this rule.

3 Results
=========

The second attempt gave SIGNOFF PASS, with 29 checks passed and frozen,
rebuilt, levels, faults and record not applicable (record because the run
wrote runs/signoff.csv). The main figures are compared with run 07 in the
next table.

===============================  ==============  ==============
Figure                           Run 07          Run 08
===============================  ==============  ==============
height (um)                      627.48          604.80
utilization outside the notch    49.98%          51.86%
setup slack, func, slow (ns)     0.229           0.403
setup slack, shift, slow (ns)    18.83           19.13
hold slack, func, fast (ns)      0.015           0.002
hold slack, shift, fast (ns)     0.015           0.006
clock slew at typical (ps)       71              81
clock skew (ns)                  0.592           0.430
port skew (ns)                   0.391           0.327
static IR drop                   0.81%           0.78%
power on the workload (mW)       84.0            84.1
cell area (um2)                  898,353         898,661
wire length (um)                 2,645,169       2,646,614
DRC markers, router markers      0, 0            0, 0
===============================  ==============  ==============

The global router's final congestion report reads::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          190206         86686           45.57%             0 /  0 /  0
    Metal3          336741        151487           44.99%             0 /  0 /  0
    Metal4          506825         26963            5.32%             0 /  0 /  0
    Metal5          626768         95569           15.25%             0 /  0 /  0

Detailed routing ended with no violation, and check_antennas found none.
The project's checks passed on the final database::

    CHECK scan PASS
    CHECK xprop PASS
    CHECK clock PASS: build/checks/clock.txt
    CHECK topmetal PASS
    CHECK pins PASS
    CHECK floorplan PASS
    CHECK all PASS

check_floorplan.py reported::

    check_floorplan: utilization 51.86% (cells 898444 um2, macros 460164 um2,
    core outside the notch 2619703 um2, height 604.80 um, aspect 7.6 to 1)

.. image:: img/08_route.png

4 Not Checked and Weak Points
=============================

Hold at the fast corner passes by 1.6 ps in func mode, which leaves
nothing for variation beyond the 5% derate and 50 ps uncertainty, nor for
an ECO. The 1,159 hold buffers at the matrix inputs come from their zero
minimum input delay. DRC density was not checked. The LVS run treats the
SRAMs as the kit's black boxes.
