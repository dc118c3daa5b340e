.. ---------------------------------------------------------------------------
.. 09_mutant_answers.rst  Answers to the five surviving mutants
.. ---------------------------------------------------------------------------

==========================================
Run 09: Answers to the Surviving Mutants
==========================================

1 Setup
=======

The function checks were run on the frozen RTL with ``signoff run
signoff/rdo_periphery.toml --only design,bench,coverage,mutants``, once
with the testbench of run 08 and once with the testbench of commit 2ad02b3.
The RTL did not change. The proofs were run with ``make proofs-mutants
proofs-mutants-bad``.

2 Survivors
===========

With the testbench of run 08 the check passed its bars but left five
survivors::

    PASS  mutants      2 of 2 items passed, 373 s
        note: survivor 8 (all): rtl/clock_gate.sv:12: u_reg_file.g_mask[0].u_mask_gate.test_enable stuck at 0 at pin SCE of u_reg_file.g_mask[4].u_mask_gate.u_cell
        note: survivor 9 (all): rtl/reset_sync.sv:15: g_region[1].u_rst_sync.stage1_q is never reset
        note: survivor 97 (control): rtl/reg_port.sv:71: 'ack_seen & (retry | ~core_ready)' stuck at 0, in the logic of u_reg_port.retry
        note: survivor 100 (control): rtl/frame_builder.sv:160: u_frame_builder.trailer_sent is never reset
        note: survivor 105 (control): rtl/region_unit.sv:130: bit 3 of 'ready_count + 5'd1' stuck at 0, in the logic of g_region[4].u_region.ready_count (Yosys's $add, pin Y, bit 3 of 5)

The testbench tied test_mode and scan_en to 0, so no run opened a clock
gate through its test enable. The register-reset run now ends with a pass
in test mode, in which MASK0-7, SETTLE and ALMOST_FULL must read back the
read's own write data (interface specification, section 8). The same
commit also checks that busy falls at exactly the third clk edge after
rst_n is released.

In this check a lost reset ties the flop's reset pin inactive, so the flop
keeps loading its input while rst_n is low. For the trailer flag and the
first stage of region 1's synchronizer, that differs from the RTL only for
a reset that spans no clk edge, or by a release one edge early that no
port shows. The retry flag never blocks an acknowledge while rst_n lasts
its minimum, and the ready count stays at or below STROBE_SLOTS + 1. These
four are answered by proofs (specification, section 11).

3 Results
=========

The check after the change reads::

    PASS  mutants      2 of 2 items passed, 373 s
        note: survivor 9 (all): rtl/reset_sync.sv:15: g_region[1].u_rst_sync.stage1_q is never reset
        note: survivor 97 (control): rtl/reg_port.sv:71: 'ack_seen & (retry | ~core_ready)' stuck at 0, in the logic of u_reg_port.retry
        note: survivor 100 (control): rtl/frame_builder.sv:160: u_frame_builder.trailer_sent is never reset
        note: survivor 105 (control): rtl/region_unit.sv:130: bit 3 of 'ready_count + 5'd1' stuck at 0, in the logic of g_region[4].u_region.ready_count (Yosys's $add, pin Y, bit 3 of 5)

The test-mode pass also reaches the two branches that the coverage check
had left open, the test-mode arms of the reset bypass in reset_sync and of
the configuration reset in reg_file. The figures before and after are
compared in the next table.

===============================  ==============  ==============
Figure                           Before          After
===============================  ==============  ==============
mutants caught, all              28 of 30        29 of 30
mutants caught, control          17 of 20        17 of 20
survivors without an answer      5               0
coverage, lines                  100%            100%
coverage, branches               98.98%          100%
bench runs passed                12 of 12        12 of 12
===============================  ==============  ==============

The proofs passed by k-induction, the cover of the register port was
reached, and each bad case failed as expected::

    PROOF reg_port_retry proof PASS
    PROOF reg_port_retry reach PASS
    PROOF frame_builder_trailer_reset proof PASS
    PROOF region_unit_reset_release proof PASS
    PROOF region_unit_ready_count proof PASS
    PROOF strobe_manager_slot_rule proof PASS
    PROOF reg_port_retry short_reset FAIL as expected
    PROOF frame_builder_trailer_reset short_reset FAIL as expected
    PROOF region_unit_reset_release level_free FAIL as expected
    PROOF region_unit_ready_count slots_unbounded FAIL as expected
    PROOF strobe_manager_slot_rule release_early FAIL as expected

Both targets together take about 40 s on two cores.

4 Not Checked
=============

The proofs on the ready count take the frame builder's rule of freeing
only a finished slot as an assumption, which the bench checks by assertion
but no proof covers. The proofs cover STROBE_SLOTS = 4 only. The test-mode
reads run only at the functional clock periods, not at the 25 MHz scan
clock.
