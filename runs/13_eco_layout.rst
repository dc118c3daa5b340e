.. ---------------------------------------------------------------------------
.. 13_eco_layout.rst  Layout ECO of the truncation mode at its patch points
.. ---------------------------------------------------------------------------

=================================================
Run 13: Layout ECO at the Patch Points
=================================================

1 Setup
=======

The ECO was applied to the base revision's final database as the base flow
now builds it, through its last capacitance repairs on the routed database
(5_2_eco.odb). That base build equals the release build of the base. The
ECO stages ran with ``make eco-final ECO_CPUS=10-14 ECO_THREADS=5`` on five
cores, and the RTL patch keeps every patch point on an eco_base_ and an eco_
wire. Section 12.8 of the specification describes the method. Run A is the
first complete pass on this base, run B the pass after the fanout repair of
section 2.4, and run C the pass after the slew and drive repair of section
2.5.

2 Cause and Fix
===============

2.1 Patch size
--------------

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

2.2 Global route
----------------

The incremental global route does not reroute the changed nets of a read
database. Started after the edits, it reported ``GRT-0009 rerouting 0
nets``. Started before one pin of each changed net was taken off and put
back, it printed nothing and left no routes, so the next command stopped::

    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The changed nets therefore lose their wires and guides, and a plain global
route routes exactly those (``GRT-0014 Routed nets: 1247`` in run B). The
detailed router visits every net and converges in five iterations
(``DRT-0199 Number of violations = 0``).

The global-route estimate in the routing session gave a worst hold slack of
-0.133 ns and, in run A, a worst setup slack of -0.110 ns. These paths were
not traced. In that session only the changed nets have a global route, and
the extracted and sign-off figures of section 3 replace them.

2.3 Antennas
------------

In the first attempt, the route script put a diode in the place of the
nearest wide fill cell on each gate over the rule. The antenna report after
the next detailed route was identical to the one before, with the same 18
nets. Every violation was the cumulative area ratio on Metal3 (two also on
Metal4) against the plain limit of 200, so no diode was counted on any of
them. The diodes got no guides, and the identical report shows that the
detailed router did not connect them. On the new base the detailed route left 17 such nets, mostly the D
pins of the SRAM write-data registers and patch gates behind long Metal3
wires::

    eco_net_70 ... u_sram.write_data[2]$_DFF_PN0_/D  Metal3
      Cumulative area ratio:  ...  Required ratio:  200.00 (Cumulative area) (VIOLATED)

A second session (eco_antennas.tcl) now repairs them as the base's routing
stage does. An empty incremental global route loads the guides of the
database, the fill is removed, repair_antennas places the diodes, the fill
is put back and the detailed router connects them. In this order
repair_antennas ran without a fault. Its earlier stop, after a plain global
route of the changed nets in the same session, was not reproduced, and its
output was not kept then. One round was enough::

    [INFO GRT-0012] Found 17 antenna violations.
    [INFO GRT-0015] Inserted 23 diodes.
    [INFO ANT-0002] Found 0 net violations.

2.4 Fanout and slew
-------------------

Run A failed the electrical group of the ECO sign-off, while the base
passes the same group::

    fail fanout/func/slow_1p08V_125C: 34 pins over; worst eco_cell_131/Y 15 (at most 8)
    fail slew/func/slow_1p08V_125C: 10 pins over; worst place16331/A 3.024 ns (at most 2.507)

repair_design had stopped at its first buffer in front of base loads
(``RSZ-3006 Failed to insert buffer before loads for net net15119``),
because every base cell was marked untouchable, so no fanout or slew was
repaired. The base cells are now marked only after repair_design, which
then found 40 fanout, 10 slew and 1 capacitance violations on the changed
nets, inserted 63 buffers in 49 nets and resized 8 patch cells. No base
cell changed its master.

2.5 Slew and drive after routing
--------------------------------

Run B passed the electrical group on fanout, but two pins were still over
the slew limit, and one setup path missed at slow::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst place16331/A 3.023 ns (at most 2.507), _25070_/Y 3.019 ns (at most 2.507)
    fail setup/func/slow_1p08V_125C: -0.089624 ns (at least 0), u_reg_file.truncation_mode$_DFFE_PN0P_/Q
         to g_region[4].u_region.ready_count[2]$_DFFE_PN0P_/D; 1 of 16881 endpoints miss

The slew pins belong to the base net _00000_ (_25070_, an o21ai_1, to
place16331, 815 um). Its wiring is the same as in the base, but its
extracted capacitance rose from 90 fF to 180 fF, because two new nets
(eco_net_22 and net20863) run beside it and add 48 fF and 44 fF of
coupling. The
setup path carries the mode bit from the register file to region 4
through seven patch and repair cells of drive strength 1. One of them (eco_cell_221, a
nor3_1) drives 97 fF with a slew of 1.89 ns and a delay of 1.65 ns. The
flow's own timing has no derate and gave a worst setup slack of 0.389 ns,
so it did not show the miss.

A stage after routing (eco_timing.tcl) now times the routed ECO with its
own extraction and 5% derate. It puts a buf_4 beside every driver whose net
is over the slew limit at slow and gives the next drive strength to every
patch cell whose output slew at slow exceeds 1 ns. The edited cells are
legalized with every other cell locked, and their nets are routed again by
the two routing scripts. It buffered _25070_ and resized 17 patch cells
(eco_cell_221 to nor3_2 among them), which changed 65 nets.

Its first version extracted the parasitics in the same session as its
edits. The detailed router then stopped on the written database::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(4339.92, 140.62) end=(4339.68, 142.38),
        layer Metal2 on net g_region\[7\].u_region.u_buffer.u_sram.write_address\[0\]

Extraction drops the router's patches from the database in memory, which
left 40 such wires at SRAM pins. Extraction now runs in its own session
(eco_extract.tcl), and the repair reads its SPEF.

3 Results
=========

The patch's own figures are given in the next table. The added and removed
cells are counted by the sign-off frozen check, without fill and diodes.
Run C's resizes are of patch cells, so the check counts no resized cell.

===========================================  ==========  ==========  ==========
Figure                                       Run A       Run B       Run C
===========================================  ==========  ==========  ==========
base cells (database)                        48,191      48,191      48,191
patch points in the netlist                  185         185         185
patch points matched in the database         168         168         168
registers with copied cones                  2           2           2
cells added by the patch                     545         545         545
cells added (sign-off count)                 551         608         609
patch cells resized after routing            0           0           17
antenna diodes                               23          22          22
cells removed (swept gates)                  120         120         120
cells moved                                  0           0           0
nets whose pins changed                      1,189       1,189       1,189
nets rerouted (sign-off count)               1,703       1,792       1,811
===========================================  ==========  ==========  ==========

The 17 unmatched points are the register file's read value (16 bits) and
the strobe manager's any_almost_full, whose base expressions are merged into
the next gates of the database. Their two registers (busy and
xfer_rdata[0]) got copied cones.

The next table gives the worst slack from the flow's own extraction (one
nominal SPEF at both corners, make eco-report).

==============================  ==========  ==========  ==========  ==========
Figure (ns)                     Base        Run A       Run B       Run C
==============================  ==========  ==========  ==========  ==========
setup, func, slow               0.444       0.441       0.389       0.463
hold, func, slow                0.112       0.114       0.115       0.115
hold, func, fast                0.039       0.038       0.037       0.038
hold, shift, slow               0.083       0.088       0.095       0.093
hold, shift, fast               0.039       0.038       0.037       0.038
worst hold, shift (any check)   0.024       0.029       0.036       0.034
==============================  ==========  ==========  ==========  ==========

The ECO sign-off configuration was run on each pass with ``--only
frozen,equiv,slack,electrical,placement,routing,antenna,parasitics``, into
build/signoff-eco-quick, build/signoff-eco-quick-b and
build/signoff-eco-quick-c. Its slack comes from its own extraction at each
corner with 5% OCV.

====================================  ==========  ==========  ==========
Figure                                Run A       Run B       Run C
====================================  ==========  ==========  ==========
frozen (outline, pins, pin order)     pass        pass        pass
equivalence                           pass        pass        pass
placement, routing, antenna           pass        pass        pass
parasitics                            pass        pass        pass
electrical                            fail        fail        pass
setup, func, slow (ns)                0.009       -0.090      0.034
hold, func, fast (ns)                 0.036       0.035       0.036
hold and removal, shift, fast (ns)    0.013       0.013       0.013
verdict                               FAIL        FAIL        PARTIAL
====================================  ==========  ==========  ==========

In run C the worst setup path at slow is again the base's region 4 grant
path (column_mask[0] to grant_address[2]). The worst hold figure is the
removal check of reg_rst_n at its reset synchronizer in shift mode at fast
(13.2 ps), a base path. The worst register-to-register hold is 35.7 ps, on
region 4's grant address.

The project's checks were run on run C's database with ``make eco-checks``.
The scan shift passed through every chain with the 11 new flops, and
check-topmetal, check-pins, check-floorplan and check-clock passed.
check-aspect fails at 7.62 to 1, as it does on the base (signoff/pending).
check-pins first stopped with a TypeError from the floorplan check's
changed signature, which was fixed in checks/check_pins.py.

4 Not Checked
=============

The full ECO sign-off (``signoff run signoff/rdo_periphery_eco.toml --out
build/signoff-eco``) was started on run C's database and had not ended when
this record was written, with DRC, mutants and the last groups still
running. By then LVS, power, IR drop, grid, macros, clocks, SDC and the
groups of the quick run had passed, and two groups had failed::

    FAIL  gatesim  fail synth/test=regreset,seed=11: BENCH FAIL at 41266.8 ns, cycle 5489:
                   CONTROL with the truncation bit written (0a) reads 0001, expected 0000
    FAIL  rtl      339 of 7525 registers' next states differ from the RTL
                   11 registers of the final netlist have no partner: g_region[0].u_region.strobe_truncated ...

Both fail on the synthesized netlist as well as on the final one, so
neither comes from the layout. The sources under build/eco/src were
patched with the bench patch of the time, whose register-reset test still
expected CONTROL to read 0000 after the truncation bit is written. That
expectation has since been removed from eco/tb.patch. The design file lists
its RTL as rtl/..., and the 11 new flops without a partner suggest that the
rtl check read the frozen RTL instead of the patched copy. Neither cause
was confirmed. The stages of run C up to
the first routing are those of run B. eco_route.tcl and eco_antennas.tcl
were given their file names from the environment after run B's routing had
run, and their stamps were rewritten to match, so that make kept run B's
routed database. The slew and drive stage of run C was run by hand with
the committed scripts, and its stamp was written in the same way. The hand-off
views of the ECO (make views with VIEWS_DB_DIR) were not built. The
global-route estimates of section 2.2 were not traced path by path.
