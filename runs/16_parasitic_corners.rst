.. ---------------------------------------------------------------------------
.. 16_parasitic_corners.rst  Sign-off's parasitic corners in the flow
.. ---------------------------------------------------------------------------

==================================================
Run 16: Parasitic Corners and a Balanced Clock
==================================================

1 Setup
=======

Run 16 was the first pass of the flow with sign-off's parasitic corners
(commits 35c1f32 and c260d3e), from placement to the final database, with
8 threads on eight cores. Synthesis and the floorplan were release 1.0's,
whose inputs did not change. It is compared with run 15, release 1.0.

Release 1.0 extracted one set of nominal parasitics and copied it to both
corners, so its slow and fast SPEF files were equal. Its flow read 0.444 ns
of setup slack where sign-off read 0.013 ns. Sign-off scales the extracted
capacitance by 1.12 at slow and by 0.88 at fast and keeps the resistance
(its note on the corners check: "IHP_rcx_patterns.rules is nominal only:
max and min RC are its capacitance times 1.12 and 0.88"). Run 15's
sign-off SPEF files held 473.9 pF of wire at slow, 423.1 pF at typical and
372.4 pF at fast.

check-views now fails when the two SPEF files of a revision are the same.
On release 1.0's views (run 15) it gave::

    views: FAIL spef: .../rdo_periphery_slow.spef and .../rdo_periphery_fast.spef are the same parasitics
    CHECK views FAIL: spef: ...

2 Changes
=========

2.1 Parasitics
--------------

flow/parasitics.tcl holds the two factors once. Every stage scales the
platform's layer values by them for its estimates, with one set for each
corner, and every extraction (the final database, the post-route repair and
the ECO) writes one SPEF per corner from one extraction. An extraction of
run 15's database written so gave 473.92 pF at slow, equal to sign-off's.
flow/final_timing.tcl times each mode at each corner in a session that holds
only that corner, as sign-off does. On run 15's own database and sign-off
SPEF files it gave sign-off's slack to 0.1 ps in all eight figures.

2.2 Clock tree
--------------

Run 15's worst path ran from region 4's column_mask[0] through the grant
logic to grant_address[2] and ended in a 0.75 ns hold delay cell. Three
causes were found in its reports:

* The capture trees (column_valid and column_address, 176 registers in each
  region) are three to four levels shallower than their region's tree, so
  their registers were clocked 0.45 to 0.55 ns before the rest of the region
  at slow (run 15's clock report: registers 2.07 to 2.65 ns, mean 2.47 ns).
  Hold repair then delayed the grant paths that the captures start, at
  their shared endpoints.
* The taps of regions 2 and 3, whose span they share with the central
  column, drive fewer sinks (337 and 537 of up to 1,023), so their registers
  were 0.28 and 0.41 ns early at slow after the tree.
* Region 4's mask hop registers stood at x = 1,900 um, next to the register
  file, 730 um from the grant logic, so column_mask[0] drove 212 fF with a
  1.1 ns edge.

After the tree is built, the flow now measures the mean arrival of the
registers below each of 17 roots (eight region taps, eight capture trees and
the central tap) and puts buffers at the input of each root until it is
within half a buffer of the latest root. A first version took the latest
root of each pass as its target, and each pass raised it. After three passes
the mean stood at 3.40 ns in place of 3.00 ns, and that tree was discarded.
The target is now the latest root's first mean. The mask hop registers are
set at the centre of their loads after global placement.

With the capture registers at the mean arrival, the matrix inputs, which may
change at the mean arrival, missed hold at fast by up to 80 ps after the
tree, and hold repair put a delay cell (sg13g2_dlygate4sd3_1) in front of
the port buffer of every one of them: 1,412 of the 1,439 hold buffers of
this run.

3 Results
=========

The tree stage added 34 balance buffers (3 to 4 on each capture tree, 2 on
region 2's tap and 3 on region 3's) and left every root within 0.06 ns of
the target at slow. Global routing had no overflow (22% of the capacity
used) and estimated 0.046 ns of setup and 0.041 ns of hold slack. Detailed
routing ended with 0 violations and no antenna. The post-route repair read
0.2719 ns of setup and 0.0551 ns of hold slack on the extracted wires at
sign-off's scale, buffered one driver over its capacitance limit
(g_region[4].u_region.read_data[1], 364 fF against 300 fF at the 3% margin)
and found no setup or hold violation.

``signoff run signoff/rdo_periphery.toml --only timing`` on the final
database passed its 8 groups (SIGNOFF PARTIAL, as --only gives). The flow's
own figures and sign-off's are compared in the next table (make
check-correlation).

======  ======  =====  =========  =============  ===============
Mode    Corner  Check  Flow (ns)  Sign-off (ns)  Difference (ps)
======  ======  =====  =========  =============  ===============
func    slow    setup     0.2719         0.2719              0.0
func    slow    hold      0.2154         0.2154              0.0
func    fast    setup     2.5186         2.5186              0.0
func    fast    hold      0.0520         0.0520              0.0
shift   slow    setup    19.0936        19.0936              0.0
shift   slow    hold      0.1362         0.1362              0.0
shift   fast    setup    19.5116        19.5116              0.0
shift   fast    hold      0.0527         0.0527              0.0
======  ======  =====  =========  =============  ===============

The bad case, sign-off's func setup at slow moved by 6 ps, failed the check
as it must.

The next table compares the run with release 1.0. Sign-off gives the clock
figures, and flow/final_timing.tcl on sign-off's own SPEF files gives the
hold buffers.

============================================  ============  ============
Figure                                        Run 15        Run 16
============================================  ============  ============
setup slack, func, slow (ns)                  0.0126        0.2719
hold slack, func, fast (ns)                   0.0352        0.0520
hold slack, shift, fast (ns)                  0.0125        0.0527
clock latency (ns)                            2.616         2.674
clock skew (ns)                               0.591         0.353
port skew (ns)                                0.408         0.250
clock slew at typical (ps)                    55.8          45.9
hold buffers                                  257           1,439
hold buffers on paths under 0.3 ns of setup   5             0
standard cells without fill (um2)             884,711       906,237
utilization outside the notch                 52.01%        52.84%
============================================  ============  ============

4 Faults Found
==============

The run was not a release candidate, for three reasons:

* The largest legalization moves were 21.8 um (an SRAM tie cell pulled into
  the SRAM keep-out) and 68.7 um (a setup repair buffer that landed in the
  central column without joining its fence). Both exceed the five rows of
  the placement gate, so flow-check would fail. The SRAM ties are now set
  above their pins and the repair buffers join the fence (specification,
  section 10.7). A second pass of the placement gave 14.1 um and 5.2 um.
* The post-route repair first joined every cell inside the central column to
  its fence. That took in 11 antenna diodes of the routing stage, one on the
  fence edge, and legalization stopped on the region check (DPL-0033). It
  now joins only the cells that it adds or resizes.
* The 1,412 hold buffers on the matrix inputs take 23,059 um2, and
  utilization rose to 52.84%, with the ECO still to come under the 53% bound.
  The matrix port buffers are now made delay cells themselves before hold
  repair. With the smallest delay cell (sg13g2_dlygate4sd1_1) hold repair
  still found 1,383 inputs short at fast (worst -0.034 ns), so the port
  buffers take the hold repair's own cell, sg13g2_dlygate4sd3_1.

A run from the second placement pass was stopped in detailed routing when
the port buffers changed.

5 Estimates against Routed Timing
=================================

flow/endpoint_slack.tcl wrote the setup slack at slow and the hold slack at
fast of every endpoint after the tree (placement estimates), after global
routing (routing estimates) and on the final database (extracted), and
flow/stage_margin.py compared them on the 500 endpoints with the least
routed slack. A positive difference means that the stage read the endpoint
better than the routed database.

==========  =====  ===================  =====  ===============  =============
Stage       Check  Largest (ns)         Mean   Worst at stage   Worst routed
==========  =====  ===================  =====  ===============  =============
tree        setup  0.568                -0.251  0.338           0.272
tree        hold   0.389                0.004   0.063           0.055
global      setup  0.934                -0.504  0.046           0.272
global      hold   0.388                0.010   0.069           0.055
==========  =====  ===================  =====  ===============  =============

Global routing reads the near-critical endpoints 0.50 ns worse than routing
on average, but some long wires far lighter. The worst routed path
(region 2's column_mask[1] to grant_address[3], 0.272 ns) read 0.577 ns at
global routing, because its last net, 552 um long with no detour (its
half perimeter is 534 um), was estimated at 58 fF and extracted at 135 fF
at slow. The platform's layer values, from which the estimates are scaled,
give that net about half the capacitance that extraction finds. No margin
at the earlier stages covers such a net at a reasonable cost, so the
post-route repair, which reads sign-off's parasitics, closes timing.

6 Not Checked
=============

Only sign-off's timing groups were run. DRC, LVS, the function checks and
the project's checks were not run on this database, which run 17
replaces.
