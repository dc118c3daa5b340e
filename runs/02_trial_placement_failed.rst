.. ---------------------------------------------------------------------------
.. 02_trial_placement_failed.rst  Trial placements that stopped in legalization
.. ---------------------------------------------------------------------------

=======================================
Run 02: Trial Placement, Legalization
=======================================

1 Setup
=======

A flat netlist at STROBE_SLOTS = 8 went through the floorplan, pins, power
grid and placement stages at the trial height of 650.16 um. It came from an
earlier state of the working RTL than run 01, in which only
strobe_manager.sv differed. The first attempt ran ``make place``. The second
and third ran the placement script from a copy that also saved the globally
placed database. Each stopped in detailed placement.

2 Attempts
==========

In the first attempt, global placement padded every cell by one site on each
side. The central fence then needed more than the 62% target density, and
the placer raised it on its own::

    [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
    Automatically adjusting to uniform density 0.7800.

Legalization then failed on three output-port buffers of the bottom edge,
which belonged to no fence group and found no free site near their pins::

    [INFO DPL-0034] Detailed placement failed on the following 3 instances:
    [INFO DPL-0035]  output3764
    [INFO DPL-0035]  output3765
    [INFO DPL-0035]  output3778
    [ERROR DPL-0036] Detailed placement failed.

The second attempt ran without padding, and the fence kept its 62% target.
Legalization failed on the rst_n input buffer (input3613), which global
placement had left inside the notch at x = 2058.6 um, y = 2.6 um. The port
buffers of the bottom edge were then added to the central fence as soon as
they are inserted.

The third attempt failed in the same way on a repair buffer behind rst_n
(place22125 at x = 1968.6 um, y = 12.3 um). After its global placement, 100
cells lay outside every row, mostly top-level reset and test logic next to
the foot of the central column, and SRAM tie cells inside the halos. Their
nearest free rows lay beyond the legalizer's default reach of 500 sites and
100 rows, because the fence is exclusive and the SRAM halos close the rows
right of the notch up to 147 um.

3 Fix
=====

Synthesis now keeps the reset synchronizers and the two-stage synchronizers
whole through mapping, so that their cells carry their instance names and
join the central fence with the central units. The legalizer may move a cell
up to 1000 um across and 200 um up.

4 Before and After
==================

The attempts and the run that passed (run 03) compare as follows.

=============================  ===========  ===========  ===========  ===========
Figure                         Attempt 1    Attempt 2    Attempt 3    Run 03
=============================  ===========  ===========  ===========  ===========
cell padding (sites)           1 a side     none         none         none
port buffers in the fence      no           no           yes          yes
synchronizers in the fence     no           no           no           yes
fence target density           0.78         0.62         0.63         0.63
cells outside rows after GPL   not counted  not counted  100          not counted
detailed placement             DPL-0036     DPL-0036     DPL-0036     passed
=============================  ===========  ===========  ===========  ===========

5 Not Checked
=============

The cells outside rows were counted only in the third attempt. Run 03 still
moves some cells by up to 217 um in legalization, and which ones was not
listed.
