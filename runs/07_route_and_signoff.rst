.. ---------------------------------------------------------------------------
.. 07_route_and_signoff.rst  Routing, GDS and the full sign-off
.. ---------------------------------------------------------------------------

==========================================
Run 07: Routing, GDS and Sign-off
==========================================

1 Setup
=======

The tree of run 06 went through the routing and final stages with ``make
final views final-image THREADS=8``. Global routing uses Metal2 to Metal5
with capacity cuts of 0.65, 0.50, 0.15 and 0.15, and the tracks of the
floorplan stage (0.48 um across, 0.42 um up). After global routing the
flow repairs slew, capacitance, setup and hold on the routed estimates,
protects antennas, places plain fill cells (sg13g2_fill_8, 4, 2 and 1, no
decap) and routes in detail, with up to three rounds of antenna repair
after it. The final stage writes the database and DEF, extracts parasitics
with the platform's rules, and KLayout streams the GDS from the DEF with
the kit's cell and SRAM layouts. The first routed database was judged with
``signoff run signoff/rdo_periphery.toml --out build/signoff-full``, and
the routing stage was then run twice more to clear the failures below.

Three routing runs are compared in this record.

======  ====================================================================
Run     Change
======  ====================================================================
A       first routing
B       capacitance and slew repaired with 30% and 20% margins after global
        routing
C       also a buffer above the halo on each SRAM output whose loads lie
        more than 40 um from its pin (111 of 128 read-data outputs)
======  ====================================================================

2 Routing
=========

Global routing ended without overflow in every run. The congestion report
of run C reads::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          198530         86983           43.81%             0 /  0 /  0
    Metal3          352273        149576           42.46%             0 /  0 /  0
    Metal4          528942         27316            5.16%             0 /  0 /  0
    Metal5          654839         96012           14.66%             0 /  0 /  0

Detailed routing took about six minutes on eight threads and ended with no
violation. Antenna repair after it needed three rounds in run C (11, 1 and
0 nets, 33 diodes), after which check_antennas found no violation. Run C's
signal wires are 2,645,168 um long (Metal2 691,368, Metal3 1,072,981,
Metal4 192,805, Metal5 688,012, nothing on Metal1 or above Metal5) with
345,440 vias, and 117,129 fill cells were placed. The GDS holds no
TopMetal2 shape, and the notch holds no cell, row, fill or Metal1 to Metal3
shape (check_floorplan.py on the final database). check_scan.py traced all
nine chains from scan_in to scan_out through the final netlist.

The placement stage still lifts the placement blockages while the global
placer runs (run 02), and the legalizer moves the few cells that land in
the notch out to the nearest rows. This was left as it is. The notch has
no rows, so no later step can put a cell there. The largest legalization
move after global placement was 84.6 um, but one cell moved 550 um in the
legalization after setup repair, which was not traced. The blockages are
back in place for every later legalization.

The first GDS lost every signal via, with only warnings from KLayout
(``Invalid via name: Via1_XY``, 344,915 of them), because the generated
technology file listed its LEFs relative to the technology file's folder
and KLayout reads them from the DEF's. The flow now writes the technology
file with absolute LEF paths, and the stream gives only five warnings, all
for blockage and region layers that have no GDS layer.

.. image:: img/07_route.png

3 Sign-off of Run A
===================

The full sign-off of run A ended with SIGNOFF FAIL. It passed 27 checks
and failed crossings, electrical and record, as given in the next table.

=============  ======  =========================================================
Check          Result  Figure
=============  ======  =========================================================
slack          pass    setup 0.248 ns (func, slow), hold 0.015 ns (shift, fast)
clocks         pass    clock slew 73 ps, port skew 0.386 ns, skew 0.580 ns
routing        pass    no router marker, open, short or wire outside the die
antenna        pass
grid, ir       pass
lvs            pass    SRAM as the kit's black box
drc            pass    main and extra rules, 2,893 s, density not checked
electrical     fail    9 SRAM B_DOUT pins over 64 fF at slow, worst 80.26 fF
crossings      fail    367 crossings with no [[crossing]] entry
record         error   runs/signoff.csv has no row for rdo_periphery
=============  ======  =========================================================

The capacitance failures are all SRAM read-data outputs that drive a wire
of 100 to 360 um to their first load, for example::

    g_region[4].u_region.u_buffer.u_sram.u_macro/B_DOUT[12]   64.000000   80.255867  -16.255871 (VIOLATED)

Sign-off reads the slow corner with 12% more capacitance than the
extraction rules give, and the flow repaired against placement and
global-routing estimates without a margin. Run B added margins to the
repair, which left three pins over (worst 74.04 fF). Run C buffers the SRAM
outputs directly.

The crossings failure was a gap in the sign-off configuration, not in the
netlist. Once the register-port handshake (synchronizers on
u_reg_port.xfer_req and u_reg_file.xfer_ack), the held data (xfer_addr,
xfer_we, xfer_wdata and xfer_rdata) and the two resets were listed, the
check passed on run C with 7 of 7 items. Scan stitching keeps each
synchronizer's stages together, so the structure that the checker looks for
is intact.

The record check needs a row in runs/signoff.csv, which a run with
``--record`` writes.

3.1 Sign-off of run C
---------------------

``signoff run signoff/rdo_periphery.toml --out build/signoff-full`` on run
C ended with SIGNOFF PASS: 30 checks passed, and frozen, rebuilt, levels
and faults were not applicable. Electrical passed with no SRAM output over
its limit, crossings passed with 7 of 7 items once the configuration listed
the crossings, and DRC passed the main and extra rules in 3,482 s. Its
figures line reads::

    setup_slack_ns=0.22898 hold_slack_ns=0.014825 cell_area_um2=8.9835e+05
    wire_length_um=2.6452e+06 power_mw=83.969 timed_endpoints=48551

4 Timing
========

The worst slack of run A at sign-off and in the flow's own report
(build/rdo_periphery/reports/6_final_*) is given in the next table. The
flow reads the extraction once for both corners, and sign-off scales its
capacitance by 1.12 at slow and 0.88 at fast, so the flow's setup figure
at slow is about 0.4 ns too kind.

=====================  =============  =============
Figure (ns)            Flow           Sign-off
=====================  =============  =============
setup, func, slow      0.682          0.248
hold, func, fast       0.017          0.015
setup, shift, slow     18.874         18.827
hold, shift, fast      0.017          0.015
=====================  =============  =============

The worst setup path at sign-off is region 1's grant loop in every run, from
column_faulty[17] through 14 gates to grant_address[2]. The worst hold is
the reset release from g_region[3].u_rst_sync to a cluster register.

5 Before and After
==================

The three runs compare as follows (sign-off figures at slow for setup and
fast for hold, over both modes).

===============================  ==========  ==========  ==========
Figure                           Run A       Run B       Run C
===============================  ==========  ==========  ==========
global route overflow            0           0           0
router violations                0           0           0
antenna violations after repair  0           0           0
setup, func, slow (ns)           0.248       0.185       0.229
hold, fast (ns)                  0.015       0.016       0.015
SRAM pins over 64 fF at slow     9           3           0
utilization (check_floorplan)    not run     49.93%      49.98%
===============================  ==========  ==========  ==========

The sign-off slack of run C in each mode and corner is given in the next
table (ns).

=======  ===============  ==============  ===============
Mode     Corner           Worst setup     Worst hold
=======  ===============  ==============  ===============
func     slow_1p08V_125C  0.229           0.173
func     typ_1p20V_25C    2.144           0.073
func     fast_1p32V_m40C  2.516           0.015
shift    slow_1p08V_125C  18.830          0.143
shift    typ_1p20V_25C    19.226          0.073
shift    fast_1p32V_m40C  19.428          0.015
=======  ===============  ==============  ===============

The utilization of run C is 49.98% at the trial height of 627.48 um (cells
898,162 um2 and macros 460,164 um2 over 2,717,942 um2 outside the notch).
The target of 52% would need about 2,612,200 um2, a height of 603 um, or
160 rows (604.80 um) for 51.8%.

6 Project Checks
================

The project's own checks were run on run C's database and GDS with ``make
check-scan check-topmetal check-pins check-clock`` (the last with
sign-off's extracted parasitics of run C), and each passed. The shift
simulation of the final netlist ran 2,100 shift cycles through all nine
chains (8,281 flops). The clock check gives the arrival spread of clk as
1.822 to 2.768 ns at slow and 0.804 to 1.211 ns at fast, the low ends
being the SRAM clock pins, and of reg_clk as 8 ps and 4 ps.

A copy of the kit's antenna deck that ignores diodes, so that it also
counts nets whose driver only a higher metal joins, was run by hand on run
C's GDS (build/antenna_strict). It marked two nets, one at x = 4433.5 um,
y = 121 um over region 7's SRAM with a Metal2 ratio of 206.9, and one at
x = 796 um, y = 156 um above region 1's SRAM with a Metal3 ratio of 199.4,
each repeated on every layer above. Both stay below a ratio of 220.

7 Not Checked
=============

DRC did not check density. The stricter antenna deck is not part of the
flow. The flow's own timing uses the nominal extraction
at both corners, so its setup figure at slow is about 0.4 ns better than
sign-off's. Run B was judged by the timing group only. The hold slack at
fast is 15 ps at sign-off, so little is left for an ECO.
