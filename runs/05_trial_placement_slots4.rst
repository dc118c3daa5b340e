.. ---------------------------------------------------------------------------
.. 05_trial_placement_slots4.rst  Trial placement at STROBE_SLOTS 4
.. ---------------------------------------------------------------------------

==================================
Run 05: Trial Placement at 4 Slots
==================================

1 Setup
=======

STROBE_SLOTS was set to 4 from the sizing of run 01, and the trial height to
627.48 um (166 rows). The first try at the 623.70 um of run 01 stopped in
pdngen with PDN-0179 (a Metal1 channel at the top edge that it could not
repair), so one row was added. The placement stage gained a setup repair
(repair_timing with a 50 ps margin) after legalization. The command was
``make place flow-check flow-image early THREADS=8``.

2 Results
=========

Setup is met at placement, so the trial meets the bound of 5% of the period
(WNS no worse than -0.376 ns). The worst slack of each path group is given
in the next table (build/rdo_periphery/reports/place_timing.rpt).

==================================  ==========
Path group                          Slack (ns)
==================================  ==========
SRAM DOUT to read-data register     0.495
region events to strobe manager     4.348
read enable to SRAM B_REN, B_MEN    3.350
read data to frame builder          3.342
region grant loop                   2.535
frame builder choice loop           2.282
input ports                         4.399
output ports                        2.372
==================================  ==========

The summary lines of the report read::

    wns max 0.000
    tns max 0.000
    worst slack min -0.400

The hold miss (-0.400 ns) is still at the SRAMs' A_DIN pins, and hold is not
repaired before the clock tree. check_floorplan.py reported::

    check_floorplan: utilization 47.42% (cells 828711 um2, macros 460164 um2,
    core outside the notch 2717942 um2, height 627.48 um, aspect 7.3 to 1)

The central fence density fell from 58.3% at 8 slots to 43.0%.

3 Checks
========

``make flow-check`` passed in both modes, the three bad cases failed as
planted, and the early sign-off run gave SIGNOFF PARTIAL with lock, sdc,
constrained and exceptions passed (48,533 timed endpoints, 10 exceptions).

4 Not Checked
=============

No clock tree, hold repair or routing. The global placement overflow ended
at 0.193, which the legalizer absorbed. The placement pictures of run 04
still stand for the floorplan; none was saved for this run.
