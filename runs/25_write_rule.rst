.. ---------------------------------------------------------------------------
.. 25_write_rule.rst  Proof of the region's write rule on both revisions
.. ---------------------------------------------------------------------------

==================================================
Run 25: The Region's Write Rule Proved
==================================================

1 Setup
=======

Run 25 proves the region's assertions write_after_done and write_with_done
for every cycle, on the region of release 1.2 and on the ECO revision's
region, with ``formal/region_unit_write_rule.sby`` (specification, section
11.2). The proof is added by commit fd3ae62, which changes only formal/.
No RTL, constraint or flow file of either revision changes, so the layout
was not rebuilt, and the design's figures stay those of release 1.2 (run
24).

The changed make targets were run from a fresh clone of fd3ae62 with a new
empty build folder (a link to an empty folder under /var/cache), an empty
HOME and no PDK_ROOT or FLOW_HOME set, pinned to two cores::

    git clone main rdo_r25p/main && cd rdo_r25p/main && git checkout fd3ae62
    ln -s <empty folder under /var/cache> build
    env -u PDK_ROOT -u FLOW_HOME -u PDK HOME=<empty folder> taskset -c 8,9 \
        make --no-print-directory -j2 proofs-mutants proofs-mutants-bad

The two targets passed in 127.6 s. Before that, the same targets were run
twice in the working tree pinned to cores 12 and 13 (146 s and 197 s; the
second run shared its cores with a CI run). The task times below are from
the fresh clone, and the ranges in specification section 11.2 from all
three runs.

The proofs branch of ``make signoff`` was run the same way from another
fresh clone of fd3ae62, pinned to cores 0 to 3::

    env -u PDK_ROOT -u FLOW_HOME -u PDK HOME=<empty folder> taskset -c 0-3 \
        make --no-print-directory signoff-proofs

It ended with exit 0 in 2,797 s (46.6 min). Every proof passed and every
bad case failed as it must, the new ones with the lines of section 2;
``GATING PASS: 17 checks`` and ``EQUIV PASS: 11 checks`` (the ECO region's
bounded check alone 2,241 s), and the bench's bad cases as in run 24.

CI (``.ci/run``) on a clean clone of fb38961, which differs from fd3ae62
only in doc/, runs/ and the README, with an empty HOME and the locked files
beside it, pinned to cores 12 and 13, passed in 905 s (15.1 min), while
the signoff-proofs run's solvers were busy on cores 0 to 3. The mutant
proofs with the write rule's ended at 12.4 min and their
bad cases at 14.5 min. A first CI run on fd3ae62 passed in 999 s, but it
shared cores 12 and 13 with the second working-tree run above for its first
three minutes, so its time is not a measure.

2 Proof
=======

The harness drives clk from the solver's global clock with multiclock on,
so a step is half a clk cycle. The matrix, masks, ALMOST_FULL, ready pulses
and read enables are free, and rst_n is low in the first clk cycle and free
after it. In the ECO tasks CONTROL bit 0 is a register that takes a free
value at every clk edge and powers up free. The ECO region is the frozen
RTL with ``eco/*.patch`` applied to a copy, as ``make eco-sources`` does.
Of the units' own assertions only write_after_done and write_with_done are
kept. Two invariants are asserted beside them and proved in the same run:
outside a strobe the grant and merge stages, the open and pending clusters
and both write stages are empty, and the done event is never raised while
the region reads.

The solver's verdict lines, from ``build/formal/write_rule/*/logfile.txt``:

==============  =====  =====  ================================================================  ====
Task            Mode   Depth  Verdict                                                           Time
==============  =====  =====  ================================================================  ====
proof           prove  1      Temporal induction successful. successful proof by k-induction.   1 s
                              DONE (PASS, rc=0)
eco_proof       prove  1      Temporal induction successful. successful proof by k-induction.   1 s
                              DONE (PASS, rc=0)
reach           cover  40     reached cover statement ... done_after_write ... step 25           4 s
                              DONE (PASS, rc=0)
eco_reach       cover  40     reached cover statement ... done_after_marker ... step 11;         2 s
                              ... done_after_write ... step 11. DONE (PASS, rc=0)
done_early      bmc    40     failed assertion ... write_after_done ... step 25; failed          3 s
                              assertion ... write_with_done ... step 25. DONE (FAIL, rc=0)
eco_done_early  bmc    40     failed assertion ... write_after_done ... step 11; failed          1 s
                              assertion ... write_with_done ... step 11. DONE (FAIL, rc=0)
==============  =====  =====  ================================================================  ====

The make prints::

    PROOF region_unit_write_rule proof PASS
    PROOF region_unit_write_rule eco_proof PASS
    PROOF region_unit_write_rule reach PASS
    PROOF region_unit_write_rule eco_reach PASS
    PROOF region_unit_write_rule done_early FAIL as expected: write_after_done at step 25, write_with_done at step 25
    PROOF region_unit_write_rule eco_done_early FAIL as expected: write_after_done at step 11, write_with_done at step 11

Every other proof and bad case of the two targets gave the verdict it gave
in run 24.

The rule holds on the released RTL of both revisions, so no trace breaks
it, and no bench case or ``signoff/pending`` row was added.

3 Bad Cases and Probes
======================

The bad cases are copies of each revision's region whose strobe end does
not wait for write_idle, made by ``formal/region_unit_write_rule_bad.patch``
and ``formal/region_unit_write_rule_eco_bad.patch``. They run with the
invariants dropped, so that they fail on the rule itself. In the base copy
the strobe's only cluster closes when its column shows no hit, and the
strobe ends while that cluster is in the buffer's write-enable stage. In
the ECO copy the marker is requested while the almost-full flag is set, and
the strobe ends in the next cycle, when the flag has dropped. Kept, the
invariants catch the base copy first, at step 23, on idle_pipeline_empty
(a working-tree run).

These probes were run once in the working tree and are not targets:

* With the base copy's bad region replaced by the region as written, the
  make's bad-case step printed ``PROOF region_unit_write_rule done_early
  FAIL: not caught on the rule`` and exited 1.
* A stale context (one term added to the end condition) made the bad
  patch fail to apply, with exit 1 and a reject file.
* Task ``proof`` with the two invariants dropped and depth 20 (a copy of
  the file with the chformal line and the depth changed) ended UNKNOWN:
  induction failed on write_after_done. An open cluster outside a strobe, a
  state that reset never leaves, stays open for as long as its column is
  unmasked, so induction without the invariants fails at any depth.
* Task ``proof`` passed at depths 1, 2, 3 and 4, and depth 1 is kept.

4 Not Run
=========

* ``make signoff`` as a whole and the sign-off command on the layout: no
  input of the flow changed, and the final databases are those of run 24.
  Only its proofs branch was run.
* The matrix contract of the interface specification, section 2, is not
  assumed, so the proof covers any matrix behaviour; no task assumes it.
* The strobe manager and frame builder proofs run on the base units only,
  as before. In the ECO revision only the region's link of the chain is
  proved with the mode free (specification, section 11.2).
