.. ---------------------------------------------------------------------------
.. 12_eco_layout.rst  Layout ECO of the truncation mode at its patch points
.. ---------------------------------------------------------------------------

=================================================
Run 12: Layout ECO at the Patch Points
=================================================

1 Setup
=======

The ECO was applied to the base revision's final database of run 10 (a copy
of build/rdo_periphery, the database before the base's own capacitance
stage) with the RTL patch that keeps every patch point on an eco_base_ and
an eco_ wire. The stages ran with ``make eco-route ECO_CPUS=12-14`` on three
cores, with the base's database marked old (``-o
build/rdo_periphery/6_final.odb``). Section 12.8 of the specification
describes the method.

2 Cause and Fix
===============

The first version of the patch compared every register of the new netlist
with the database and copied the whole input cone of each of the 339 that
differed. It added 2,060 cells and 18 repair buffers, against the budget of
953, and removed about 22,000 fill cells around them. Most of those cones
lay behind four region signals (strobe_start, strobe_end, write_request and
write_word), which reach the cluster, buffer and read-line registers.

The patch now works at the patch points. Three faults were found on the way:

* 12 of the region points first had no database match, because their base
  value is a wide AND that simulated constant over 4,096 even random
  patterns. The patterns now give each source its own bias per block of
  64, and a base value that still simulates constant is matched among the
  database nets in the fanout of its sources that have exactly its sources.
* Synthesis buffers of the new netlist were copied with the cones. They are
  now passed through, since repair buffers the copied nets for their loads.
* The new mode register was first placed at the mean of its loads, which
  lies in the notch, and legalization failed (DPL-0036). New flops now stay
  at the mean of their own unit's registers.

The incremental global route (``global_route -start_incremental``) rerouted
none of the changed nets when it started from a read database
(``GRT-0009 rerouting 0 nets``), even with guides given to the new nets.
The changed nets now lose their wires and guides, and a plain global route
routes exactly those (``GRT-0014 Routed nets: 1190``). The detailed router
then rerouted every net, in 12 minutes on three cores, with no violation
after five iterations.

repair_antennas stopped inside its own reroute on the routed database, with
no message. Diodes are now placed by the route script in the place of the
nearest wide fill cell.

3 Results
=========

The patch's own figures are given in the next table. cells_added and
cells_removed are counted as the sign-off frozen check counts them, without
fill. An earlier placement of this kind read the same counts in that check
(546 added, 125 removed, 0 moved).

===========================================  ==================
Figure                                       Run 12
===========================================  ==================
patch points in the netlist                  185
patch points matched in the database         168
loads moved to the new values                206
registers with copied cones                  2 (busy, xfer_rdata[0])
cells added by the patch                     545
cells added after repair                     551
antenna diodes, first round                  27
cells removed (swept gates)                  120
cells moved                                  0
fill cells kept, removed, added              108,136, 836, 928
nets whose pins changed                      1,189
===========================================  ==================

The 17 unmatched points are the register file's read value (16 bits) and
the strobe manager's any_almost_full, whose base expressions are merged into
the next gates of the database. Their two registers got copied cones.

The next table gives the worst slack of the patched database with
placement parasitics, against the base's extracted figures of run 10.

==============================  =================  ====================
Figure                          Base (extracted)   ECO (placement)
==============================  =================  ====================
setup slack, func, slow (ns)    0.444              0.035
hold slack, func, fast (ns)     0.039              0.060
hold slack, func, slow (ns)     0.112              n/a
hold slack, shift, fast (ns)    0.024              n/a
==============================  =================  ====================

The first detailed route left no router violation
(``DRT-0199 Number of violations = 0``) and 18 nets over the antenna rule
(``ANT-0002 Found 18 net violations``).

4 Not Checked
=============

The 27 diodes of the first antenna round did not help. After the detailed
route that followed, check_antennas still found the same 18 nets
(``ANT-0002 Found 18 net violations``), and the run was stopped in its
second round. The diodes are not seen as joined at the layer of each
violation, and this is open. The second detailed route of the session
again read every guide and redid pin access, so it was not incremental.
The final
database, extraction, the timing of both modes at both corners after
extraction, the GDS, the project's scan and top-metal checks on the ECO and
every group of the ECO sign-off configuration were not run for this patch.
The hold figure above rests on placement parasitics only.
