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

@VERDICTS@

2.2 Repeatability
-----------------

@REPEAT@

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
