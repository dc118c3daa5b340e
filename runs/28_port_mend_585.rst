.. ---------------------------------------------------------------------------
.. 28_port_mend_585.rst  Both revisions at 585.90 um with the mended port
.. ---------------------------------------------------------------------------

==================================================
Run 28: Mended Register Port at 585.90 um
==================================================

1 Setup
=======

Run 28 rebuilds both revisions from synthesis at STROBE_SLOTS = 8 with two
RTL changes and at the height of 585.90 um (155 rows) that run 27's cell
area gives by the rule of specification section 10.4. The register port's
acknowledge state is now cleared while the clk side is in reset as seen on
reg_clk, so that no acknowledge of an access cut by rst_n outlives the
reset (specification, section 7), and every RTL assertion is also disabled
while scan_en is 1. The base flow ran at 8 threads, the ECO flow at 4, and
each revision was signed off with ``--record`` and then checked with
``make check-all`` or ``make eco-check-all``. The flow changes of the run
and the cause of each are given below.

2 Results
=========

2.1 Placement at 585.90 um
--------------------------

At 585.90 um run 27 had left three repair buffers in the SRAM keep-out
corner under the side box, which a hard blockage covers and the fence and
the SRAMs surround, so that legalization took them 108 to 159 um away. A
cell that repair leaves inside that blockage now joins the central fence
and is set in the nearest box. In run 28, 14 cells joined so, and the
placement gate passed (``place_legalization.txt``)::

    central fence: 785 cells joined inside it, 14 from the keep-out corner, 257 buffers joined by their loads
    global           cells  38417  mean   2.346 um  largest  17.287 um  (u_strobe_manager.word_count\[318\]$_DFF_PN0_)
    setup_repair     cells  38429  mean   0.011 um  largest  11.340 um  (place18256)
    peak bin density      73.5%
    central fence density 56.2%
    region 2 logic density 31.1%

The four central flops at the column and side-box seam that moved about
20 um in run 27's trial at this height moved less than the gate's 18.9 um
here. A placement at 589.68 um from the same commit passed as well
(largest move 16.9 um) and was not taken further.

2.2 Clock tree and global route
-------------------------------

Placed setup at slow was -0.135 ns after the placement repair. After the
tree, the first pass read -0.379 ns: the setup repair had strung sixteen
buf_1 rebuffer cells one behind another on the frame builder's region count
path (1.9 ns). The setup repair after the tree and at global route now
removes every chain of three or more rebuffer cells and repairs again
without new buffers (``flow/repair.tcl``)::

    repair: 24 rebuffer cells in chains of three or more removed
    worst slack max -0.161                                  (after the tree)
    repair: 0 rebuffer cells in chains of three or more removed
    worst slack max 0.032, worst slack min 0.056            (global route)

Global routing had no overflow on any layer (Metal2 42.9%, Metal3 45.7%
of the resources). The worst path after the tree runs from the strobe
manager's head_select through the has-word selection, whose a221oi_1 and
nand4_1 gates have no larger drive in the library and drive 45 and 58 fF,
into the count gates' enables. A first post-route pass showed that a
chain removal after detailed routing loses the removed buffers' pins in the
incremental router (GRT-0703), so the post-route repair keeps its plain
setup repair.

2.3 Post-route repair
---------------------

The post-route repair now buffers each driver of a net that comes within
3% of a slew limit at slow, as it does a driver near its capacitance limit,
and keeps those buffers from the timing repair. Run 27's base had missed
the slew limit on 6 pins. In run 28 it buffered 8 drivers for capacitance
and 3 for slew. Antenna repair after the reroute then gave two of the new
buffers 9 and 11 loads, over the fanout limit of 8, so the shift session
now splits such drivers once more::

    route_eco: 8 drivers buffered
    route_eco: 3 drivers buffered for slew
    route_eco_shift: route_slew_buffer_219587/X drove 11 loads against 8, route_eco_shift_fanout_buffer_0 took 8
    route_eco_shift: eco_capacitance_buffer_319580/X drove 9 loads against 8, route_eco_shift_fanout_buffer_1 took 8

Detailed routing and both reroutes ended with no violation. The final
database gives::

    final timing: mode func corner slow setup 0.1636 hold 0.1090 ns
    final timing: mode func corner fast setup 2.4924 hold 0.0206 ns
    final timing: mode shift corner slow setup 22.4946 hold 0.1089 ns
    final timing: mode shift corner fast setup 27.2047 hold 0.0206 ns
    final gating: mode func corner slow gates 370 checked 370 setup 0.5423 hold 0.6779 ns
    final gating: mode func corner fast gates 370 checked 370 setup 4.7182 hold 0.2366 ns
    final fanout: mode func corner slow drivers over their limit 0

``make cell-area`` gives 838,173 um2 of standard cells without fill, which
need 584.19 um at 52%, so 155 rows hold. The layout is in
``runs/img/28_final.png``.

2.4 Base sign-off
-----------------

Sign-off with ``--record`` on six cores ended::

    PASS  electrical   19 of 19 items passed, 177 s
    PASS  slack        42 of 42 items passed, 177 s
    PASS  bench        16 of 16 items passed, 182 s
    PASS  crossings    7 of 7 items passed, 192 s
    PASS  gatesim      24 of 24 items passed, 955 s
    PASS  mutants      2 of 2 items passed, 1302 s
    PASS  drc          3 of 3 items passed, 3497 s
    SIGNOFF PASS rdo_periphery: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The setup slack is 0.164 ns in func mode at slow and the hold slack
0.021 ns at fast, and all 370 clock gates meet their checks (setup 0.542
ns at slow, hold 0.237 ns at fast). The slew limit, which run 27 missed on
6 pins, is met. The draw caught 28 of 30 and 19 of 20, with one more
mutant proved to change no output, and the three survivors are the
pending gate, region 1's reset synchronizer and the trailer flag, each
proved (specification, section 11.1). Coverage is 100% of lines and
branches, the workload's power 53.1 mW at typical against the goal of
76.9 mW, the static drop 0.11%, and DRC and LVS are clean. The crossing
check passes with the port's acknowledge state now cleared from the clk
reset state seen on reg_clk. ``make check-all`` ended OPEN on check-aspect
alone, with the flow's eight final slacks within 5 ps of sign-off's and a
utilization of 51.85%::

    check_floorplan: utilization 51.85% (cells 838173 um2, macros 460164 um2, core outside the notch 2504188 um2, height 585.90 um, aspect 7.86 to 1)
    CHECK correlation PASS: 8 slacks within 5 ps of sign-off
    CHECK all OPEN, listed in signoff/pending: check-aspect

2.5 ECO revision
----------------

The ECO flow applied the patches of ``eco/`` to main's RTL and patched
run 28's base database. Two stages stopped on the first pass and were
mended. The patch's repair_design resized one base NOR4, which stayed
locked in the legalization after repair and overlapped its neighbour
(DPL-0033), so a resized base cell is now left free to move. The router
then failed its connectivity check on that cell's input net (DRT-0206),
so the nets of every base cell that the repair resized or moved are now
routed again. The next pass reached the final database with setup at slow
of -0.511 ns on one endpoint and one driver over the fanout limit::

    final timing: mode func corner slow setup -0.5110 hold 0.1142 ns
    final fanout: mode func corner slow drivers over their limit 1

The failing path is run 27's: region 2's pending-column scan into
done_fault, through a base NAND4 of drive 1 into a patch cell over 80 fF
(1.25 ns, slew 1.44 ns) and a base NOR2 of drive 1 from the patch into
done_fault over 82 fF (0.84 ns). The library has no larger NAND4, and the
ECO's timing stage resized only patch cells and base cells that drive
them. The fanout miss was a base driver whose new patch load and two
antenna diodes brought it to 9 loads against 8. The timing stage now
resizes every slow driver that a patch cell drives or is driven by, or
buffers it where the library has no larger size, and splits drivers over
the fanout limit as the base's post-route repair does::

    eco: _27804_ drives _11007_, buffered
    eco: _27808_ sg13g2_nor2_1 -> sg13g2_nor2_2
    eco: _15984_/Y drove 9 loads against 8, eco_fanout_buffer_0 took 8
    eco: 39 cells resized, 13 buffers inserted
    final timing: mode func corner slow setup 0.0960 hold 0.1142 ns
    final timing: mode func corner fast setup 2.4909 hold 0.0218 ns
    final gating: mode func corner slow gates 370 checked 370 setup 0.5256 hold 0.6794 ns
    final fanout: mode func corner slow drivers over their limit 0

Sign-off with ``--record`` on six cores ended::

    PASS  gatesim      24 of 24 items passed, 1828 s
    PASS  mutants      2 of 2 items passed, 2081 s
    PASS  drc          3 of 3 items passed, 4227 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS rdo_periphery_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO added 607 cells against the goal of 797, moved 13, removed 128 and
resized 22, and the outline, pins and pin order are unchanged. The setup
slack is 0.096 ns at slow and the hold slack 0.022 ns at fast. The draw
caught 28 of 30 and 19 of 20 with the base's three proved survivors,
coverage is 100%, the workload's power is 54.3 mW and the truncation
mode's throughput 1.00 words per cycle. ``make eco-check-all`` ended OPEN
on check-aspect alone, with the flow's eight final slacks within 5 ps of
sign-off's and a utilization of 52.06%.

2.6 Testbench checks of the two faults
--------------------------------------

Run ``test=reset`` now ends with a scan shift sequence with both resets
released and two register port checks across rst_n (specification,
section 11.1). Each fails on the RTL of commit 91fa6ce, before the mend,
and passes on main. ``make bench-shift-assert-bad`` builds that RTL with
the current testbench and passes only on the assertion::

    [55031000] %Error: region_buffer.sv:155: Assertion failed in rdo_periphery_tb.dut.g_region[0].u_region.u_buffer.read_when_empty

``make bench-reg-port-bad`` runs it with assertions off, so that the run
gets past the shift sequence, and passes only on the two port checks::

    port at reg_clk 100 ns, rst_n 201 ns into a write of SETTLE: register port: no acknowledge for address 08
    port in test mode, rst_n 26 clk cycles into a write of ALMOST_FULL, no request following: reg_ack rose without a request

Pointed at main's RTL, both targets fail as they must. On main,
``test=reset`` passed for seeds 1 to 24 and shift seeds 1 to 20, and on
91fa6ce both port checks failed and the assertion fired for seeds 1 to 12.
The run grew from 4,810 to 37,788 cycles, and the twelve RTL runs from 9.7
to 12.2 s. ``bench-test-mode-bad`` still fails on its own check alone,
since it runs ``test=regreset``, and ``eco/tb.patch`` applies unchanged
(``make eco-bench``: 42 runs pass).

Three weaknesses were found. Plain random inputs in shift fired
read_when_empty in none of 580 sequences, so the shift sequence shows a
hit in one column of sixteen with a seed of its own (plusarg
``shift_seed``), which makes it fire on the old RTL every time but shows
only this one mechanism. On the old RTL the port sticks only when rst_n
falls within 3.6 ns after a reg_clk edge, which the 1 ns point catches for
every seed tried but which depends on the clk phase. Each sweep stops at
its first failing point, so only the first symptom is reported (the stale
read in test mode comes later in the sweep).

2.7 Register port proof
-----------------------

``reg_port_ack`` replaces ``reg_port_retry``, whose harness held reg_clk
at six or seven clk edges a cycle and test_mode at 0 (specification,
section 11.2). It runs on the mended port and the register file with
reg_clk at any period of six clk edges or more, with no upper bound, both
resets of their minimum length or longer at any step, and test_mode free,
changing only while rst_n is asserted. k-induction failed at every depth
up to 40, because a state between two reg_clk edges can last any number of
steps; PDR proved the five rules for traces of any length in 1 min 12 s,
and the cover task reached all four covers, the acknowledge at the sixth
edge at step 97. The bad cases on 91fa6ce's port fail in 3 to 6 s, each
with an acknowledge that outlives the rst_n that cut it; PDR's trace and
step vary with the machine's load. The proof moved to ``make proofs-port``
(in ``make signoff``), and its bad cases run in CI. The harnesses that
instantiate the frame builder now tie its new scan_enable input to 0, and
the gating tree's top-level check reads the mended port on both sides and
gains a check of the frame builder against the frozen RTL.

2.8 Continuous integration
--------------------------

``.ci/run`` on a clean clone of commit 394ca99, with an empty HOME and the
locked files beside it, pinned to two cores, passed in 1,292 s while the
ECO's sign-off run and the proofs held ten other cores. The function
checks ended at 13.0 minutes (the mutant draw alone 758 s), the flow's
placement gate at 12.3, and the fast equivalence checks last at 21.4. The
later commits of this run change only README, doc/ and runs/.

2.9 Proofs and bench bad cases
------------------------------

The proofs branch of ``make signoff`` ran from a fresh clone of commit
52739a3, whose RTL, bench, proofs and equivalence checks the later commits
of this run leave unchanged, with an empty HOME, pinned to cores 11 to
14::

    env -u PDK_ROOT -u FLOW_HOME -u PDK HOME=<empty folder> taskset -c 11-14 \
        make signoff-proofs

It ended with status 0 in 6,657 s, while the ECO's sign-off run shared the
machine. Every proof passed, every cover was reached and every bad case
failed as it must, among them::

    PROOF reg_port_ack proof PASS
    PROOF reg_port_ack reach PASS
    PROOF reg_port_ack premend FAIL as expected: ack_of_access at step 134, ack_on_request at step 134
    PROOF reg_port_ack premend_operation FAIL as expected: ack_of_access at step 145, ack_on_request at step 145
    GATING strobe_manager bmc PASS in 0:28:30 (1710)
    GATING frame_builder bmc PASS in 0:00:53 (53)
    GATING PASS: 19 checks
    EQUIV region_unit bmc PASS in 1:05:13 (3913)
    EQUIV strobe_manager bmc PASS in 1:08:19 (4099)
    EQUIV PASS: 12 checks
    BENCH PASS: the frozen RTL of 45a8bda fails the test-mode check alone
    BENCH PASS: the RTL of 91fa6ce fails both register port checks alone:
    BENCH PASS: the RTL of 91fa6ce fails the shift sequence on an assertion:
    BENCH: 72 of 72 count mutants caught
    BENCH PASS: the ready count mutant fails test=bufferfull,seed=6,verilator+noassert in each of regions 0 to 7
    ECO BENCH PASS: the mode-on runs fail on the frozen RTL

3 Not checked
=============

The literal ``make signoff`` was not run, and the sign-off command's
release runs were not made: the testbench is to be locked again from this
version first. The base flow's stages from the tree on were run in pieces
while the flow was mended, each from the database of the stage before it,
so the final databases come from the committed flow but not from one
uninterrupted make. The tree stage's log (``4_1_cts.log``) was
overwritten by a later pass that was stopped at once, so the tree figures
above were read from it before that; the database is that of the pass
that they describe. The workload's power was taken from the sign-off runs
alone.
