.. ---------------------------------------------------------------------------
.. 10_keep_outs_and_hold.rst  Keep-outs, core inset and capture clock tree
.. ---------------------------------------------------------------------------

==============================================
Run 10: Keep-outs, Core Inset and Capture Tree
==============================================

1 Setup
=======

Run 10 rebuilt the base from the floorplan on, in the main checkout, with
``make floorplan place cts final THREADS=8`` and then ``make signoff``. It
carried four changes to the flow of run 08, each made at the cause of a
fault of that run.

- The notch and the two SRAM groups are kept out by exclusive regions
  without members instead of placement blockages, and place.tcl no longer
  removes them during global placement.
- The core is inset from the die by one site and one row, so that no shape
  lies outside the die.
- The capture registers of the matrix inputs hang on a clock tree of their
  own beside each region tap.
- Hold repair works to 60 ps after the tree and 50 ps after global routing.

2 Keep-outs
===========

With the blockages kept, the global placer stopped::

    [INFO GPL-0014] Region name: central.
    [INFO GPL-0015] Region area:                271893.360 um^2
    [INFO GPL-0017] Fixed instances area:       693539.885 um^2
    [INFO GPL-0019] Utilization:                   -30.619 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The fixed area of the central fence's placer is the area of all three
blockages in the die (691,861 um2) and not of anything inside the fence.
Kept alone, the notch blockage gave 167,215 um2 and the SRAM blockages
526,325 um2, and soft blockages counted the same, so no shape or extent of
blockage would leave the 129,102 um2 of central cells room. Exclusive
regions without members gave the fence a fixed area of 0 and the top level
the same 968,949 um2 as before, because the placer already treats the
row-less keep-outs as fixed.

The first placement with the regions legalized with the default
displacement but moved five repair buffers by up to 203 um. repair_design
had put them on wires that cross the notch, inside it, and the nearest
rows were above the notch. They are now set at the notch edge on their
driver's side before legalization. The legalization report then read::

    global           cells  44125  mean   2.311 um  largest  15.444 um
    setup_repair     cells  44125  mean   0.000 um  largest   0.480 um

The largest moves are SRAM tie cells that their pins pull into the halo.
flow-check fails above five rows (18.9 um), and its bad case, with run 08's
48.4 um, fails.

The die-edge rule of check-topmetal, run on run 08's GDS, failed on 15
layers, among them::

    topmetal: FAIL 133 TopMetal1 drawing shapes (126/0) outside the die, up to 0.630 um past its edge
    topmetal: FAIL 33 Metal5 drawing shapes (67/0) outside the die, up to 0.310 um past its edge
    topmetal: FAIL 1479 Metal1 drawing shapes (8/0) outside the die, up to 0.220 um past its edge
    topmetal: FAIL 281 NWell drawing shapes (31/0) outside the die, up to 0.240 um past its edge

With the core inset, the straps end at 3.15 um and 601.65 um and the same
check passes on run 10's GDS.

3 Hold at the Matrix Inputs
===========================

In run 08, 1,131 of the 1,181 hold buffers sat on matrix inputs. At fast
the capture registers of regions 0, 1 and 4 to 7 were clocked 0.12 to
0.16 ns after the mean arrival that the input delays count from, those of
regions 2 and 3 0.03 to 0.05 ns after it. Their input path is 0.08 ns and
their hold time is -0.10 ns, so with 0.05 ns of uncertainty any register
more than about 0.14 ns late needs a delay cell, and each got one. With
their own tree the tree stage found 201 hold violations in place of more
than 1,100.

===============================  ==============  ==============
Figure                           Run 08          Run 10
===============================  ==============  ==============
hold buffers in the final cells  1,181           257
hold buffer area (um2)           19,285          4,197
standard cells without fill      898,661         884,329
utilization outside the notch    51.86%          51.99%
===============================  ==============  ==============

The capture registers now launch earlier than the region logic that reads
them, so some hold buffers moved from the matrix inputs to the paths from
the capture registers to the grant registers. One of them sits on the
worst setup path (section 4).

4 Sign-off
==========

Routing ended with no overflow, no detailed-route violation and no antenna.
Sign-off read 26 checks as passed before the run was stopped in the DRC
deck by a process stop meant for another run, so DRC, record and the
project's checks of that run did not complete. Two checks failed.

- electrical: three flop outputs were over their 300 fF limit at slow
  (column_faulty[14] 311.2 fF, region 4 read_data[4] 307.2 fF and
  column_faulty[9]), on wires of over 1 mm. A stage between routing and
  the final database now extracts the routed wires, scales them to
  sign-off's slow corner with 3% to spare, buffers every driver over its
  limit and routes the touched nets again (flow/route_eco.tcl). On this
  database it buffered those three drivers, and detailed routing ended with
  no violation and no antenna.
- gatesim: the run test=regreset failed on the final netlist, because its
  test-mode reads set scan_en as well as test_mode, and with scan_en at 1
  every flop of the stitched netlist shifts. The reads now run in capture
  mode (test_mode alone), which is what the run checks.

The timing reports of that run gave the next figures.

===============================  ==============  ==============
Figure                           Run 08          Run 10
===============================  ==============  ==============
setup slack, func, slow (ns)     0.403           0.013
hold slack, func, slow (ns)      0.111           0.140
hold slack, func, fast (ns)      0.002           0.035
hold slack, shift, slow (ns)     0.113           0.070
hold slack, shift, fast (ns)     0.006           0.013
===============================  ==============  ==============

The worst setup path runs from region 4's column_mask[0], whose output
drives 212 fF with a 1.1 ns slew, through the grant logic to
grant_address[2], and ends in a hold delay cell of 0.75 ns. The worst hold
in shift mode is the reg_rst_n input to its synchronizer's first stage.

The routed layout is shown below. The viewer outlines the central fence
and the notch's keep-out region.

.. image:: img/10_route.png

5 Not Checked
=============

DRC and the record comparison did not run to the end, and neither did
``make check-all``. check-topmetal and check-views were run alone on this
database and passed. The run that follows repeats the whole sequence from a
clean clone.
