.. ---------------------------------------------------------------------------
.. 23_revised_bench.rst  Both revisions with the revised testbench
.. ---------------------------------------------------------------------------

==================================================
Run 23: Both Revisions with the Revised Testbench
==================================================

1 Setup
=======

Run 23 is the development build of release 1.2 with the revised testbench,
the fanout split after the antenna repair (runs/, run 21, section 5) and
the ECO's setup repair margin of 0.6 ns (runs/, run 22). The base flow ran
from synthesis at 8 threads on cores 8 to 11, from commit 4a3de35, whose
flow files the later commits of this run leave unchanged. The ECO flow ran
at 4 threads on cores 0 to 3 from commit 3a47fa9. Each revision was signed
off with ``--record`` and then checked with ``make check-all`` or ``make
eco-check-all``. The proofs ran one after another on core 14 from commit
2322632, whose RTL and proofs the run leaves unchanged, and the bench's bad
cases and ``eco-bench-bad`` on the same core from commit 79f106b.

The testbench differs from its locked copy in two places. The test-mode
register check writes every configuration register in capture mode and
then reads each with other write data, and each read must return the value
last written (design review, DR-19b). Run ``test=bufferfull`` ends with six
strobes of 144 clusters in every region, and a check that every word count
of every slot entry held at least 128 words of one strobe and drained
(specification, section 11.1).

2 Results
=========

2.1 Base
--------

Synthesis gave 29,101 cells and 7,545 flops, as in run 21. The base
reached its final database and views in 49 minutes on four cores. Its
final database equals, byte for byte, the one that run 21's folder gave
when rerun from the post-route repair with the same flow (MD5 4597ce57...).
The post-route repair split one driver::

    route_eco: place14757/X drove 11 loads against 8, fanout_buffer_0 took 6
    final fanout: mode func corner slow drivers over their limit 0

Sign-off with ``--record`` ended::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 1 of 4 locked files are missing or changed: tb/rdo_periphery_tb.sv
    PASS  bench        16 of 16 items passed, 118 s
    PASS  coverage     3 of 3 items passed, 131 s
    PASS  slack        42 of 42 items passed, 189 s
    PASS  gatesim      24 of 24 items passed, 544 s
    PASS  mutants      2 of 2 items passed, 778 s
    PASS  drc          3 of 3 items passed, 2771 s
    SIGNOFF FAIL rdo_periphery (not signed off): 28 passed; failed: lock; not applicable: frozen, rebuilt, levels, faults, record

The lock fails on the revised testbench file, which the sign-off command
cannot hold open. Every other check passed. Coverage is 489 of 489 lines
and 195 of 195 branches. The draw caught 28 of 30 (one more mutant proved
equivalent and replaced) and 17 of 20. The five survivors are the proved
rows of specification section 11.1. ``make check-all`` ended OPEN with
check-aspect alone, which is listed.

Global routing used the same capacity as run 21 with no overflow, and
detailed routing ended with 0 violations and 0 antenna violations. The
worst func paths at slow end in region 2's grant loop::

    g_region[2].u_region.grant_address[4]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.4564    8.7801    0.6763 (MET)

    Metal2          170857         74325           43.50%             0 /  0 /  0

Only the path delay group at slow moved against run 21, from 1.933 to
1.940 ns. The layout picture of the base is runs/img/23_final.png.

2.2 ECO
-------

The ECO reached its final database and views 29 minutes after the base's,
on four cores, with 582 cells added, none moved, none resized and 155
removed, against the goal of 725. Its sign-off with ``--record`` ended::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 1 of 4 locked files are missing or changed: tb/rdo_periphery_tb.sv
    PASS  slack        42 of 42 items passed, 75 s
    PASS  bench        16 of 16 items passed, 128 s
    PASS  frozen       3 of 3 items passed, 134 s
    PASS  coverage     3 of 3 items passed, 344 s
    PASS  gatesim      24 of 24 items passed, 649 s
    PASS  mutants      2 of 2 items passed, 902 s
    PASS  drc          3 of 3 items passed, 2421 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL rdo_periphery_eco (not signed off): 29 passed; failed: lock; not applicable: rebuilt, levels, faults, record

Coverage is 508 of 508 lines and 205 of 205 branches, and the draw caught
28 of 30 and 17 of 20, its survivors the base's proved ones. With setup
repair to 0.6 ns the patch's drivers on the CONTROL mode bit's path are
sized up, and its endpoint, region 1's ready count, has 0.746 ns at slow
(0.087 ns in run 21). The ECO's worst setup path now runs from region 6's
truncation flag below_stop into its grant loop::

    g_region[6].u_region.grant_address[8]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.3876    8.7252    0.6624 (MET)
    g_region[1].u_region.ready_count[4]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9.5582    8.8122    0.7460 (MET)

Hold is 24.2 ps at fast, at region 1's SRAM input A_DIN[6] as in the base,
and the 338 gates' checks hold with 1.482 ns of setup and 0.226 ns of hold.
``make eco-check-all`` ended OPEN with check-aspect alone, with 52.19%
utilization, the flow's slack within 5 ps of sign-off's in all eight
figures, and the views read back (clock-to-output from clk 2.808 to 4.561
ns at slow).

2.3 Testbench and Proofs
------------------------

The bench's bad cases passed in 346 s on one core::

    BENCH PASS: the frozen RTL of 45a8bda fails the test-mode check alone
    BENCH: the bench of d11d67d catches 3 of 40 count mutants, this bench 40
    BENCH PASS: every count mutant fails test=bufferfull,seed=6,verilator+noassert, which passes unmutated
    BENCH PASS: with six slot entries the word count check fails: 2 counts missed
    ECO BENCH PASS: the mode-on runs fail on the frozen RTL

On the frozen RTL of commit 45a8bda the revised run ``test=regreset`` with
seed 11 fails at cycle 124,064 with ``register 00 reads 44e8 in test mode,
expected 6c82 as last written``, because test_mode opens the register
file's gates there.

Every proof passed on core 14, with every bad case failing as it must: the
mutant proofs, the 17 checks of the gated units against the frozen RTL (the
region unit's bounded check 2 minutes 50 s), and the 11 ECO checks against
the gated base (the region unit's bounded check 36 minutes 49 s).

2.4 CI
------

``.ci/run`` on a clean clone of commit 79f106b, whose later commits change
only documents and records, with an empty HOME and the locked files beside
it, pinned to
cores 12 and 13, passed in 932 s. For its first three minutes
``eco-check-all`` still ran on cores 0 to 7, and the machine was idle
after. The function checks took 11.3 minutes beside the flow, 8.8 of them
in the mutant draw. An earlier run on commit cc344b7 passed in 1,072 s
while another timing shared its two cores for five minutes. The lock fails
in ``function-lock`` and in the early run on the revised bench file, and
both take it as the listed miss of ``signoff/pending``::

    LOCK OPEN: changed against the locked copy and listed in signoff/pending: tb/rdo_periphery_tb.sv

That handling ended when the revised bench became the locked copy: the
``lock:files`` row, ``checks/lock_listed.py`` and its bad case were
removed, and ``function`` and ``early`` take the sign-off command's own
verdict again (runs/, run 24).

3 Before and After
==================

The next table sets run 23 against run 21 (sign-off figures, ns unless
given).

===================================  ==============  ==============  ==============  ==============
Figure                               Base run 21     Base run 23     ECO run 21      ECO run 23
===================================  ==============  ==============  ==============  ==============
setup, func, slow                    0.676           0.676           0.087           0.662
hold, func, fast (ps)                25.0            25.0            27.0            24.2
hold, shift, fast (ps)               25.1            25.1            27.0            24.3
clock-gating setup, func, slow       1.485           1.485           1.478           1.482
clock skew at the registers          0.317           0.317           0.315           0.315
port skew                            0.191           0.191           0.190           0.190
power on the workload (mW)           52.0            52.0            52.7            52.7
cells added, moved, removed                                          577, 0, 155     582, 0, 155
drivers over the fanout limit        1 (flow)        0               1 (flow)        0
wire length (m)                      2.334           2.334           2.441           2.441
coverage, lines and branches         not measured    100%, 100%      not measured    100%, 100%
mutants caught, all and control      not drawn       28/30, 17/20    not drawn       28/30, 17/20
bench, gate-level runs failing       regreset        none            regreset        none
===================================  ==============  ==============  ==============  ==============

Run 21's fanout reading counts the three antenna diodes on place14757's net
as the Liberty does, and sign-off's did not.

4 Not Run
=========

The literal ``make signoff`` of a release commit and ``signoff run
--release`` were not run, so release 1.2 is not named. Neither revision can
reach SIGNOFF PASS while the testbench differs from its locked copy.
