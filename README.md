# rdo_periphery

The column-drain readout periphery of a monolithic pixel sensor, in IHP
SG13G2 at 133 MHz. It reads the 512 x 256 pixel matrix as 128 double
columns, merges neighbouring hits into 16-bit cluster words, buffers each
region's words in a 256x16 two-port SRAM, and sends every strobe to the
serializer as one self-describing frame of 16-bit words. The block is a flat
strip 4608 um wide under the matrix, with eight region units, a central
column for the strobe manager, frame builder and register file, and a notch
in the bottom edge kept for the serializer's PLL.

![Routed layout of release 1.2's base revision (runs 23 and 24, one database)](doc/layout.png)

**Release 1.2, commit c905f89, is the signed-off design** (run 24: one
literal `make signoff` from a fresh clone gave SIGNOFF PASS for both
revisions, and `signoff run --release` passed for both). **Release 1.1 is
commit 1b8c9ab** (run 18), and **release 1.0 is commit c5345be** (run 15).
Each builds from its own commit.

**Main is the candidate for release 1.3 and is not yet a release.** It
moves the block to STROBE_SLOTS = 8, the value whose cell count is nearest
the planned 31,000 (run 26, specification section 10.1), set once in
`rtl/rdo_config_pkg.sv`, which the RTL, the makes and every proof harness
read. The die is 585.90 um high, the 155 rows that the rule of
specification section 10.4 gives for the cell area, and the central fence
has a second box over region 2's logic (design review, DR-23). Main also
mends the register port: its acknowledge state is cleared while the clk
side is in reset, so that a transfer cut by rst_n is acknowledged once,
after the reset, at any reg_clk period of 50 ns or longer and in test mode
(specification, section 7). Every earlier release carries the fault that
this mends (integration notes, section 11). Every RTL assertion is
disabled while scan_en is 1. Both revisions were rebuilt from synthesis on main and signed off
with `--record` in run 28: SIGNOFF PASS for the base and for the ECO, and
`make check-all` and `make eco-check-all` OPEN on check-aspect alone. The
testbench `tb/rdo_periphery_tb.sv` is locked at its text on main, and the
literal `make signoff` and the release runs on the locked files make
release 1.3. The chip-level changes of release 1.3 are listed in the
integration notes (doc/integration.rst, section 11).

Release 1.2 gates the clock of the register groups that hold most of the
time, 338 gates over 3,689 of the 7,545 flops, drops 736 assertion history
registers that drove nothing, shares tie cells between neighbouring pins,
and returns the recovered area as height: the die is 559.44 um high
instead of 604.80 um. The power on the workload falls from 85.4 to 52.0 mW
at typical (specification, sections 10.4, 10.5 and 10.10). Release 1.2
opens the clock gates with scan_en alone, so that a capture pattern tests
each gate's enable (design review, DR-19). The testbench's test-mode
register check follows that test mode (DR-19b), and its run
`test=bufferfull` takes every word count past 128 words and back to zero
(specification, section 11.1). The chip-level changes since release 1.1
are listed in the integration notes (doc/integration.rst, section 10).

The block has two revisions with the same outline, pins and pin order:

- The base revision (`signoff/rdo_periphery.toml`). Its RTL is that frozen
  at commit 45a8bda with clock gates in the cluster builders, region
  buffers and strobe manager, each unit proved equal to the frozen one
  cycle for cycle in functional mode (`make gating-equiv`), and with the
  register port mended, which the top-level check reads on both sides
  (specification, section 11.3).
- The ECO revision (`signoff/rdo_periphery_eco.toml`), which adds the
  truncation mode of specification section 12 as a functional ECO on the
  base's routed database. With CONTROL bit 0 at 0 it behaves as the base,
  which the equivalence checks of `make eco-equiv` prove unit by unit.

The chip should take the ECO revision, which adds the mode without
changing the base's function (doc/integration.rst, section 9).

## Targets and results

Each figure names the run in `runs/` that gave it. Run 28 built both
revisions of the candidate from synthesis at 585.90 um and signed each off
with `--record`. Run 24 is the literal `make signoff` of release 1.2, whose
final databases are byte for byte those of run 23.

| Target | Required | Candidate base (run 28) | Candidate ECO (run 28) | Release 1.2 base (run 24) | Release 1.2 ECO (run 24) |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| Core clock, setup at slow | 7.518 ns | slack 0.164 ns (func), 22.49 ns (shift) | 0.096 ns, 22.52 ns | 0.676 ns, 19.16 ns | 0.662 ns, 19.16 ns |
| Hold in both modes at slow and fast | slack >= 10 ps | 0.021 (func, fast), 0.109 (func, slow), 0.021 (shift, fast), 0.109 (shift, slow) ns | 0.022, 0.114, 0.022, 0.114 ns | 0.025, 0.127, 0.025, 0.127 ns | 0.024, 0.124, 0.024, 0.124 ns |
| Clock-gating checks on every gate's enable | met at slow and fast | 370 of 370 gates, setup 0.542 ns, hold 0.237 ns | 370 of 370, 0.526 ns, 0.237 ns | 338 of 338, 1.48 ns, 0.223 ns | 338 of 338, 1.48 ns, 0.226 ns |
| Flow's final slack against sign-off's | within 5 ps | within 5 ps in all 8 figures | within 5 ps in all 8 | 0.0 ps | 0.0 ps |
| Slew, capacitance and fanout limits | every pin | met | met | met | met |
| Port budgets and skew at port registers | locked limits | pass, port skew 0.199 ns | pass, port skew 0.186 ns | 0.191 ns | 0.190 ns |
| Clock slew at typical | <= 150 ps | 99 ps | 100 ps | 75 ps | 75 ps |
| Clock skew at the registers (sign-off) | | 0.350 ns, latency 2.805 ns | 0.337 ns, latency 2.811 ns | 0.317 ns, 2.603 ns | 0.315 ns, 2.606 ns |
| Output throughput | >= 0.99 words per cycle | 1.00 | 1.00 (also 1.00 with truncation on) | 1.00 | 1.00 |
| Cell count (logic cells) | about 31,000 | 30,092 at STROBE_SLOTS = 8 | 30,287 | 27,250 at 4 | 27,599 |
| ECO size | <= 797 added, <= 797 moved (2% of 39,850, below run 27's base of 40,276) | | 607 added, 13 moved, 128 removed, 22 resized | | 582 added of 725 |
| Outline | 4608 um wide, 12 to 1 within 10%, die area at most 2,786,919 um2 | 4608 x 585.90 um, 2,699,827 um2, 7.86 to 1 (aspect missed) | unchanged from the base | 4608 x 559.44 um, 8.24 to 1 | the same |
| Central fence and region 2's logic, placed density | near 60% or below | 56.2% and 31.1% | | 48.4% (one box) and 57.0% | |
| Utilization (cells and SRAMs over the core outside the notch) | 51 to 53% | 51.85% | 52.06% | 52.00% | 52.19% |
| Static IR drop | <= 3% per rail | 0.11% | 0.11% | 0.10% | 0.10% |
| DRC (main and extra rules), LVS | clean | 0 markers, LVS pass | 0 markers, LVS pass | 0, pass | 0, pass |
| Testbench runs on the RTL, the synthesized and the final netlist | every run passes | 12, 12 and 12 of 12 | 12, 12 and 12 of 12 | 12 of 12 each | 12 of 12 each |
| Coverage | 90% lines and branches | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 |
| Power on the workload at typical | at most 76.9 mW (10% below release 1.1) | 53.1 mW | 54.3 mW | 52.0 mW | 52.7 mW |
| Wire length | | 2.775 m | 2.892 m | 2.334 m | 2.441 m |
| Project checks (`make check-all`, `eco-check-all`) | pass or listed | OPEN on check-aspect alone | OPEN on check-aspect alone | OPEN on check-aspect | OPEN on check-aspect |

## Open items

- Release 1.3 is not made yet. The testbench is locked; the literal
  `make signoff` and the sign-off command's release runs are to be made on
  the locked files.
- The aspect ratio is 7.86 to 1 at 585.90 um (run 28), not 12 to 1 within
  10%, and check-aspect fails on it in both revisions (listed in
  `signoff/pending`). At 52% the 838,173 um2 of standard cells need
  584.19 um, and 384 um leaves 387,356 um2, less than the 504,817 um2 of
  the 7,948 scan flops alone (specification, section 10.5).
- The testbench's scan shift sequence shows a hit in one column of sixteen
  with a seed of its own, because plain random inputs fired the old RTL's
  assertion read_when_empty in none of 580 sequences. It fires on the old
  RTL every time, but it shows that one mechanism only. Its register port
  check at reg_clk 100 ns catches the old port's lock-up only where rst_n
  falls within 3.6 ns after a reg_clk edge, which its point at 1 ns hits
  for every seed tried but which depends on the clk phase, and each sweep
  reports only its first failing point (runs/, run 28, section 2.6).
- The register port proof models each synchronizer as two ideal flops, so
  metastability is not modelled, and it does not cover scan shift. A master
  that keeps reg_req high after it has seen reg_ack and then meets a reset
  may have changed its address and data, for which the interface names no
  repeated access, and the proof accepts any access then. A request that a
  falling reg_rst_n cut and that the master drops at the very edge at
  which the port starts it leaves its acknowledge in the synchronizer, and
  the next request is acknowledged one edge after its start. The answer is
  still right, because a reg_clk cycle holds six clk edges or more, and the
  proof covers the case (specification, section 11.2). No check flags a
  harness that leaves the new scan_enable input of the frame builder or the
  region arbiter unconnected.
- The register file's own default for the width of the slots-held count
  (`SLOT_COUNT_BITS = 4` in `rtl/reg_file.sv`) does not follow
  `rdo_config_pkg`. It is right at STROBE_SLOTS = 8, and the top level
  always passes the value, so no build uses the default.
- The cause of one exit with status 1 of the ECO's eco_final.tcl stage in
  run 21, whose log was empty, was not found. Its files show no failed run
  of the stage, only a second make started in the same folder, and OpenROAD
  writes its `-log` file only at exit (runs/, run 22). Every ECO session now
  keeps its console as its log, with its exit status and signal. In run 24
  every ECO session ran once and ended with status 0, so the cause is still
  open.
- The estimates before routing read some long wires far lighter than
  extraction: a 552 um net was estimated at 58 fF and extracted at 135 fF at
  slow (runs/, run 16). The margins of the tree and global-routing repairs
  cover the estimates' optimism on nine in ten of the endpoints nearest to
  failing, and the post-route repair, which reads sign-off's parasitics,
  closes the rest (specification, section 10.9).
- OpenROAD crashed with both modes' SDCs in one session, so each repair
  repairs func and then shift hold in sessions of their own and reads func
  again (specification, section 10.9); a shift repair is not timed against
  func in its own session.
- Two rules that proofs assume are not proved (specification, section
  11.2). `strobe_manager_count_bit7` assumes that the frame builder takes
  only counted words, which the strobe manager's assertion
  taken_word_counted checks in bench runs. `region_unit_reset_release`
  assumes that the central units' outputs keep their reset values for four
  edges after rst_n, and the slot proofs need the same to count a region's
  strobes from one point after reset; this is read from the RTL. The
  region's write rule, which the slot proofs assume, is proved in both
  revisions (`region_unit_write_rule`, run 25).
- The top-level equivalence check shows only that each unit's scan enable
  and the register file's test_mode are 0 in functional mode, so a scan
  enable wired to test_mode would pass it. The scan check's capture pulse
  covers that case on the netlist (`check-scan-capture-bad`).
- The equivalence harnesses of the gated units and of the ECO share about
  60 lines of unit port shells and miters (formal/gating and eco/equiv).
- Three gate-level runs of the bench took more than the 40 s that the
  design file gives a run at RTL in run 24: regreset on the base's final netlist
  (about 50 s), and regreset (55 s) and the truncation mode run with
  truncation_id_codes (93 s) on the ECO's. The sign-off command gives a
  gate-level run 20 minutes, so they pass.
- The ECO's RTL bench runs took 47.9 s in all in run 24's sign-off, while
  the make's other branches and a release run shared the machine, and the
  sign-off command noted that over 40 s its gate-level and mutant checks
  are slow; both passed. The same runs took 30.1 s in the ECO's release
  run and 31.6 s in run 23.
- DRC density was not checked, and the SRAMs are black boxes in DRC and
  LVS. A release run of the sign-off command leaves out the kit's extra DRC
  rules above 10,000 cells, so those rules come from the plain runs.

## Running

The test command is `make ci`. It runs the model tests, the function
checks of `signoff` (lock, design, bench, coverage, mutants), the proofs
that answer the surviving mutants and the proofs of the rules that they
assume, with their bad cases, the fast equivalence
checks of the gated units and their bad case, the ECO's model tests,
testbench and the bad cases of its patches and equivalence checks, the
four-state check and the bad cases of the project's own checks, the flow
through placement with its gate and floorplan check, the scan check and its
capture bad case on the stitched database, and the early sign-off run on
the placed database.

CI has two cores, and nearly every target uses one, so `make ci` runs two
targets side by side. The flow runs in a make of its own beside the other
targets, so that its stages never wait behind them. Each target's output
is printed whole when the target ends, and a failure fails the run once
the targets still running have ended. The ECO testbench's bad case on the
frozen RTL (`eco-bench-bad`) has moved from `make ci` to `make signoff`,
where it runs with the proofs. It only needs to be seen to fail, and it
takes 2.0 minutes on two cores.

The ECO testbench used to take about 10 minutes to build, nearly all of it
in gcc -O1 on the bench's main process, a single coroutine of about 180,000
lines. Verilator now splits its C++ into smaller files, so that the
coroutine stands nearly alone, and that file is compiled at -O0 and every
other at -O1, as the sign-off command compiles them
(`eco/bench_compile.mk`). The bench builds in under a minute, and its runs
take as long as before. The simulation options are otherwise those of the
sign-off command's bench check.

A clean clone of main at 394ca99, whose later commits change only
README, doc/ and runs/, passed in 21.5 minutes (1,292 s) with an empty
HOME and the locked files beside it, pinned to two cores, while the ECO's
sign-off run and the proofs of make signoff held ten other cores (runs/,
run 28). The two parallel lines of `make ci` ended as the next table
gives, in minutes from the start, read from the times at which each
target's output was printed (the flow's first stages were not timed
apart).

| Part of `make ci` | Ended at |
|---|---|
| model tests, the ECO's model tests, patch and equivalence bad cases, the gating bad case, the lock's bad reports, the four-state check and the layout checks' bad cases | 0.3 |
| synthesis, floorplan, placement and `flow-check` | 12.3 |
| function checks of `signoff` (the mutant draw alone 758 s) | 13.0 |
| early sign-off run on the placed database | 14.1 |
| mutant proofs and the proofs of the rules that they assume, the write rule among them | 14.5 |
| scan stage, `check-scan-stitched` and its capture bad case | 16.8 |
| `eco-bench` (42 runs) | 19.2 |
| the proofs' bad cases, the register port's among them | 20.9 |
| fast equivalence checks of the gated units and the frame builder | 21.4 |

The function checks are the longest target, and the mutant draw is most of
them. The two slot-ring inductions (about 3 minutes each at nine entries)
and the register port's PDR proof (1 to 3 minutes) run in `make signoff`
rather than CI, and their bad cases stay in CI (specification, section
11.2). Release 1.2's commit c905f89 passed in 15.1 minutes (903 s) alone
on an idle machine (runs/, run 24).

| Target | What it does |
|---|---|
| `make ci` | everything that CI runs |
| `make signoff` | both revisions to their GDS and views, the sign-off command and the project's checks on each, every proof and the ECO testbench's bad case (three branches side by side: `signoff-base`, `signoff-eco`, `signoff-proofs`) |
| `make synth`, `floorplan`, `place`, `scan`, `cts`, `route`, `final` | one flow stage each, under `build/rdo_periphery/`; `final` also times each mode and corner as sign-off does (`reports/6_final_MODE_CORNER.rpt`) |
| `make views` | hand-off views under `build/rdo_periphery/views/`: GDS, LEF, Liberty and SPEF at slow and fast, netlist, stand-alone SDC per mode and corner, pin order (`VIEWS_DB_DIR` selects another revision's database) |
| `make check-all` | the project's own checks and their bad cases |
| `make power-report`, `load-activity` | the workload power of a sign-off power folder (`POWER_DIR`) by group and unit with the flops' clock-pin share, and the fraction of workload cycles in which each register group loads (specification, section 10.10) |
| `make cell-area` | the final standard-cell area by class and unit, and the height that 52% needs |
| `make proofs-mutants`, `proofs-mutants-bad`, `proofs-slots`, `proofs-port` | the SBY proofs of the surviving mutants and of the rules that they assume, the region's write rule on both revisions among them, and their bad cases; the two slot-ring inductions, about 3 minutes each at nine entries, run in `proofs-slots`, and the register port's PDR proof and cover, 2 to 3 minutes, in `proofs-port`; `make signoff` runs both and CI leaves them out, and their bad cases stay in CI |
| `make bench-test-mode-bad` | bench run `test=regreset,seed=11` on the frozen RTL of commit 45a8bda, which must fail on the test-mode register check alone (`make signoff`) |
| `make bench-reg-port-bad`, `bench-shift-assert-bad` | bench run `test=reset,seed=10` on the RTL of commit 91fa6ce, before the register port's mend: with assertions off it must fail on the two register port checks alone, and with them on on the assertion read_when_empty in the shift sequence alone (`make signoff`) |
| `make bench-count-mutants`, `bench-count-check-bad`, `bench-ready-mutant` | run `test=bufferfull` on a copy for every word count of every slot entry (72 at STROBE_SLOTS = 8) with bit 7 inverted, each of which must fail; the run at STROBE_SLOTS = 9, which must pass, and held to ten strobes, which must fail on the word-count check; and a copy per region with bit 3 of the ready-count increment stuck at 0, each of which must fail (`make signoff`) |
| `make gating-equiv`, `gating-equiv-fast`, `gating-equiv-bad` | bounded equivalence checks, covers and proofs of every clock-gated unit, the frame builder, the gate wrapper and the top-level wiring against the frozen RTL of commit 45a8bda, with the mended register port on both sides of the top-level check (about 21 minutes on two cores), the fast ones that CI runs, and their bad case |
| `make eco-sources` | the ECO revision's sources: the frozen RTL, bench, model and tests with `eco/*.patch` applied, under `build/eco/src/` |
| `make eco-test-model`, `eco-bench`, `eco-bench-bad` | the ECO's model tests and testbench (every base run with the mode off, the truncation runs with it on), and the bench's bad case, which `make signoff` runs |
| `make eco-equiv`, `eco-equiv-bad` | bounded equivalence checks and proofs of every changed unit against the base RTL with the mode at 0 (the region unit's bounded check alone takes about 40 minutes), and their bad case |
| `make eco-final` | the layout ECO on the base's final database, under `build/rdo_periphery_eco/` |
| `make eco-views`, `eco-check-all` | the ECO's hand-off views, and every project check and bad case on the ECO's database, views and RTL |

Every stage writes its database under `build/rdo_periphery/` (the ECO's
under `build/rdo_periphery_eco/`) and is redone only when the content of
its inputs changes. STROBE_SLOTS is set in `rtl/rdo_config_pkg.sv`. A value
on the make command line reaches the make's own steps, such as the flow's
synthesis in a sizing run, but not the RTL's default that the sign-off
command reads. `DIE_HEIGHT`, `THREADS` (base flow, 8),
`ECO_THREADS` (ECO flow, 4) and `CI_JOBS` (targets side by side in `make
ci`, 2) can be set on the make command line. The flows repeat exactly at a
fixed thread count. Each session of the ECO flow writes its console to its
log as it runs and ends the log with its exit status, the signal that ended
it, its time and its peak memory, and a failed session prints the log's
last lines. The sign-off reports are
written to `build/signoff/rdo_periphery/` and
`build/signoff/rdo_periphery_eco/`, with their logs in
`build/signoff-base.log` and `build/signoff-eco.log` and the checks' logs in
`build/check-all-base.log` and `build/check-all-eco.log`. A whole `make
signoff` took 123 minutes on 12 cores in run 24 (172 minutes in run 18),
most of it in the two DRC runs.

The project's own checks cover what the sign-off command does not judge:

| Check | Target |
|---|---|
| scan shift through all nine chains, and one capture pulse in which every clock gate stays shut and its flops hold, on the final netlist | `check-scan`, `check-scan-capture-bad`, `check-scan-stitched` (CI, before the clock tree) |
| no unknown control output after reset (Icarus, four-state) | `check-xprop` |
| clock insertion delay and skew at slow and fast | `check-clock` |
| no TopMetal2 shape, TM2.bR spacing, notch keep-out, every shape inside the die, on the GDS | `check-topmetal` |
| pin sides and order on the final database | `check-pins` |
| floorplan, utilization, keep-outs, legalization moves, macro orientation and scan targets | `flow-check` (placed), `check-floorplan` (final) |
| aspect ratio against 12 to 1 within 10% | `check-aspect` (final) |
| every clock gate's enable checked, and every driver within the Liberty's fanout limit with antenna diodes counted, in each mode and corner of the final timing | `final`, `eco-final`, `check-gating-bad`, `check-fanout-bad` |
| hand-off views read back (LEF, Liberty, SDC), slow and fast SPEF distinct | `check-views` |
| the flow's routed slack in each mode and corner within 5 ps of sign-off's (after `signoff run`) | `check-correlation` |
| the proofs of specification section 11.2 (the surviving mutants, the slot and ready-count rules, the region's write rule on both revisions and the register port's handshake), each with its bad case (`formal/formal.mk`) | `proofs-mutants`, `proofs-mutants-bad`, `proofs-slots`, `proofs-port` |
| clock-gated RTL against the frozen RTL: bounded check and proof of each changed unit, the gate wrapper and the top-level wiring (`formal/equiv.mk`) | `gating-equiv`, `gating-equiv-bad` |
| ECO with the mode at 0 against the base RTL: bounded check and proof of each changed unit and the top-level wiring (`eco/equiv.mk`) | `eco-equiv`, `eco-equiv-bad` |
| every check above on the ECO's database, views and RTL (`flow/eco/eco_flow.mk`) | `eco-check-all` |

The placed check in CI lists the aspect ratio as a miss without failing on
it, and `check-aspect` fails on it. A failed check whose target names a row
of `signoff/pending` is a listed miss, and `make check-all` then ends OPEN
rather than FAIL, as the sign-off command does with its own rows. The standard-cell
area of the final database by class and unit, and the height that 52%
needs, come from `make cell-area`.

The block is flat, so no flat-timing script across a hierarchy applies.

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off, and OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the IHP SG13G2 PDK with its SRAM macros.
GNU time, where installed, gives the peak memory in the ECO flow's logs.
`PDK_ROOT` and `FLOW_HOME` default to `/opt/pdk` and `/opt/orfs/flow`.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface specification, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench |
| `model/` | Python reference model |
| `constraints/` | one SDC for each mode (`func`, `shift`) |
| `flow/` | OpenROAD and Yosys stages, OpenDB scripts, make fragment |
| `checks/` | the project's own checks beside the sign-off command |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run table, run records and `signoff.csv` |
| `tests/` | model tests and hand-written cases |
| `formal/` | SBY proofs of the surviving mutants and of the rules that they assume, and the equivalence checks of the gated units (`formal/gating`) |
| `eco/` | truncation-mode ECO: patch plan, RTL and model patches, equivalence and patch-point checks |
