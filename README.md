# rdo_periphery

The column-drain readout periphery of a monolithic pixel sensor, in IHP
SG13G2 at 133 MHz. It reads the 512 x 256 pixel matrix as 128 double
columns, merges neighbouring hits into 16-bit cluster words, buffers each
region's words in a 256x16 two-port SRAM, and sends every strobe to the
serializer as one self-describing frame of 16-bit words. The block is a flat
strip 4608 um wide under the matrix, with eight region units, a central
column for the strobe manager, frame builder and register file, and a notch
in the bottom edge kept for the serializer's PLL.

![Routed layout of the base revision (run 12)](doc/layout.png)

**Release 1.0 is commit c5345be** (tag `release-1.0`). One literal `make
signoff` from a fresh clone of that commit, with an empty build folder, an
empty HOME, 8 threads and 14 cores (run 15), built both revisions and gave **SIGNOFF
PASS** for each. The project's checks on each ended OPEN on the one listed
miss, the aspect ratio (`signoff/pending`), and every proof passed.
`signoff run --release` passed for both revisions.

The block has two revisions with the same outline, pins and pin order:

- The base revision (`signoff/rdo_periphery.toml`, RTL frozen at commit
  45a8bda, tag `rtl-freeze`).
- The ECO revision (`signoff/rdo_periphery_eco.toml`), which adds the
  truncation mode of specification section 12 as a functional ECO on the
  base's routed database. With CONTROL bit 0 at 0 it behaves as the base,
  which the equivalence checks of `make eco-equiv` prove unit by unit.

The chip should take the ECO revision, which adds the mode without
changing the base's function (doc/integration.rst, section 9).

## Targets and results

Each figure names the run in `runs/` that gave it. Run 15 is the literal
`make signoff` of release 1.0. Its base database is byte for byte that of
runs 12 and 14.

| Target | Required | Base | ECO | Run |
|---|---|---|---|---|
| Core clock, setup at slow | 7.518 ns | slack 0.013 ns (func), 19.13 ns (shift) | slack 0.034 ns (func), 19.13 ns (shift) | 15 |
| Hold in both modes at slow and fast | slack >= 10 ps | 0.035 (func, fast), 0.140 (func, slow), 0.013 (shift, fast), 0.070 (shift, slow) ns | 0.036, 0.143, 0.013, 0.081 ns | 15 |
| Register port clock | 50 ns | met | met | 15 |
| Port budgets and skew at port registers | locked limits | pass, port skew 0.408 ns | pass, port skew 0.414 ns | 15 |
| Clock slew at typical | <= 150 ps | 56 ps | 56 ps | 15 |
| Output throughput | >= 0.99 words per cycle | 1.00 | 1.00 (also 1.00 with truncation on) | 15, bench `test=workload` |
| Header latency | <= 5 edges after launch | 4 edges | 4 edges | bench `test=latency` |
| Cell count (logic cells) | about 31,000 | 35,028 at STROBE_SLOTS = 4 | 35,318 | 15 |
| ECO size | <= 953 cells added, <= 953 moved | | 609 added, 0 moved, 120 removed | 15 |
| Outline, pins and pin order | 4608 x 604.80 um (locked), 12 to 1 within 10% | 4608 x 604.80 um, 7.62 to 1 (aspect missed) | unchanged from the base | 15 |
| Utilization (cells and SRAMs over the core outside the notch) | 51 to 53% | 52.0% | 52.2% | 15 |
| Static IR drop | <= 3% per rail | 0.10% | 0.10% | 15 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, no TopMetal2 shape | the same | 15 |
| Notch and die edge | no cells, no Metal1 to Metal3 in the notch, every shape inside the die | clean (`check-topmetal`) | clean | 15 |
| Keep-outs and legalization | keep-outs in place at every stage, moves <= 5 rows | largest move 15.4 um, mean 2.3 um | patch cells only, base cells locked | 12, 15 |
| DRC (main and extra rules), LVS | clean | 0 markers, LVS pass | 0 markers, LVS pass | 15 |
| Coverage | 90% lines and branches | 100%, 100% | 100%, 100% | 15 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | 29 of 30, 18 of 20 | 15 |
| Power on the workload | | 84.1 mW at typical | 84.5 mW at typical | 15 |

The surviving mutants of both revisions are the base's, and proofs show
that no input the interface specification allows can expose them (`make
proofs-mutants`, specification section 11).

## Open items

- The aspect ratio is 7.62 to 1, not 12 to 1 within 10%, and check-aspect
  fails on it in both revisions (listed in `signoff/pending`). At 52%
  utilization run 08's 898,444 um2 of standard cells needed a height of
  603.19 um, and 384 um leaves 404,754 um2, less than the 525,902 um2 of
  the scan flops alone (specification, section 10.5).
- Setup at the slow corner passes by 13 ps in the base and 34 ps in the
  ECO. The worst path runs from region 4's column_mask[0], whose output
  drives 212 fF with a 1.1 ns slew, through the grant logic to
  grant_address[2], and ends in a 0.75 ns hold delay cell that the capture
  registers' earlier clock made necessary (runs/, run 10).
- Hold in shift mode at fast passes by 12.5 ps (base) and 13.2 ps (ECO) on
  the reg_rst_n input to its synchronizer's first stage.
- The flow's own final timing reads 0.444 ns of setup slack where sign-off
  reads 0.013 ns, because the flow extracts nominal wires and sign-off reads
  the slow corner at 1.12 times their capacitance. Only the capacitance
  limits are repaired at sign-off's scale (flow/route_eco.tcl), not setup.
  The SPEF and Liberty views rest on the same nominal wires.
- A region's rule of writing only while it reads a strobe is checked by the
  region's assertion write_after_done in every bench run, but no proof
  covers it. `frame_builder_slot_release` assumes it to prove the frame
  builder's rule of freeing only a finished slot (PASS in 23 to 26 s by
  k-induction at depth 1, smtbmc with Yices, `make proofs-mutants`), and
  the proofs on the ready count assume that rule (specification, section
  11.2).
- The ECO adds 116 mm of wire (4.4%), most of it on the per-region
  truncation flags and the mode bit between the central column and the
  regions (runs/, run 15).
- The ECO's patch stage ordered its new objects by Python's hash seed, so
  two builds of the same patch could differ in detail (runs/, run 15,
  section 2.4). The seed is pinned since commit 0e4e1af, which follows the
  release. Release 1.0's ECO database is run 15's.
- DRC density was not checked, and the SRAMs are black boxes in DRC and
  LVS. A release run of the sign-off command leaves out the kit's extra DRC
  rules above 10,000 cells, so those rules come from the plain runs.

## Running

The test command is `make ci`. It runs the model tests, the function
checks of `signoff` (lock, design, bench, coverage, mutants), the proofs
that answer the surviving mutants and their bad cases, the ECO's model
tests, testbench and bad cases, the four-state check and the bad cases of
the project's own checks, the flow through placement with its gate and
floorplan check, and the early sign-off run on the placed database. Pinned
to two cores, a clean clone of commit 0b7c69c with an empty HOME took
40 minutes.

| Target | What it does |
|---|---|
| `make ci` | everything that CI runs |
| `make signoff` | both revisions to their GDS and views, the sign-off command and the project's checks on each, and every proof (three branches side by side: `signoff-base`, `signoff-eco`, `signoff-proofs`) |
| `make synth`, `floorplan`, `place`, `scan`, `cts`, `route`, `final` | one flow stage each, under `build/rdo_periphery/`; `final` also times each mode and corner as sign-off does (`reports/6_final_MODE_CORNER.rpt`) |
| `make views` | hand-off views under `build/rdo_periphery/views/`: GDS, LEF, Liberty and SPEF at slow and fast, netlist, stand-alone SDC per mode and corner, pin order (`VIEWS_DB_DIR` selects another revision's database) |
| `make check-all` | the project's own checks and their bad cases |
| `make proofs-mutants`, `proofs-mutants-bad` | the SBY proofs of the surviving mutants, and their bad cases |
| `make eco-sources` | the ECO revision's sources: the frozen RTL, bench, model and tests with `eco/*.patch` applied, under `build/eco/src/` |
| `make eco-test-model`, `eco-bench`, `eco-bench-bad` | the ECO's model tests and testbench (every base run with the mode off, the truncation runs with it on), and the bench's bad case |
| `make eco-equiv`, `eco-equiv-bad` | bounded equivalence checks and proofs of every changed unit against the frozen RTL with the mode at 0 (about 30 minutes on two cores), and their bad case |
| `make eco-final` | the layout ECO on the base's final database, under `build/rdo_periphery_eco/` |
| `make eco-views`, `eco-check-all` | the ECO's hand-off views, and every project check and bad case on the ECO's database, views and RTL |

Every stage writes its database under `build/rdo_periphery/` (the ECO's
under `build/rdo_periphery_eco/`) and is redone only when the content of
its inputs changes. `STROBE_SLOTS`, `DIE_HEIGHT`, `THREADS` (base flow, 8)
and `ECO_THREADS` (ECO flow, 4) can be set on the make command line. The
flows repeat exactly at a fixed thread count. The sign-off reports are
written to `build/signoff/rdo_periphery/` and
`build/signoff/rdo_periphery_eco/`, with their logs in
`build/signoff-base.log` and `build/signoff-eco.log` and the checks' logs in
`build/check-all-base.log` and `build/check-all-eco.log`. A whole `make
signoff` took 114 minutes on 14 cores in run 15, most of it in the two DRC runs.

The project's own checks cover what the sign-off command does not judge:

| Check | Target |
|---|---|
| scan shift through all nine chains on the final netlist | `check-scan` |
| no unknown control output after reset (Icarus, four-state) | `check-xprop` |
| clock insertion delay and skew at slow and fast | `check-clock` |
| no TopMetal2 shape, TM2.bR spacing, notch keep-out, every shape inside the die, on the GDS | `check-topmetal` |
| pin sides and order on the final database | `check-pins` |
| floorplan, utilization, keep-outs, legalization moves, macro orientation and scan targets | `flow-check` (placed), `check-floorplan` (final) |
| aspect ratio against 12 to 1 within 10% | `check-aspect` (final) |
| hand-off views read back (LEF, Liberty, SDC), slow and fast SPEF distinct | `check-views` |
| the flow's routed slack in each mode and corner within 5 ps of sign-off's (after `signoff run`) | `check-correlation` |
| ECO with the mode at 0 against the frozen RTL: bounded check and proof of each changed unit and the top-level wiring (`eco/equiv.mk`) | `eco-equiv`, `eco-equiv-bad` |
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
| `eco/` | truncation-mode ECO: patch plan, RTL and model patches, equivalence and patch-point checks |
