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

The base revision gives **SIGNOFF PASS** from a literal `make signoff`
in a fresh clone, with an empty build folder and 8 threads (run 12, commit
c7c0ff9). That run's own project checks then stopped on a crash of
check-pins, a script fault fixed in commit 7c1f3dc. On a copy of run 12's
build the project's checks end OPEN on the one listed miss, the aspect
ratio (`signoff/pending`). The make signoff run must still be repeated at a
commit with the fix. The RTL is frozen at commit 45a8bda (tag
`rtl-freeze`). The truncation-mode ECO revision is specified, reviewed,
patched, simulated and proved equivalent to the base with the mode off,
and its layout is routed (609 cells added, none moved) and passes eight
sign-off groups, but it is not signed off (see the open items).

## Targets and results

Each figure names the run in `runs/` that gave it. Run 12 is the literal
`make signoff` of the base revision from a fresh clone.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow | 7.518 ns | slack 0.013 ns (func), 19.13 ns (shift) | 12 |
| Hold in both modes at slow and fast | slack >= 10 ps | 0.035 ns (func, fast), 0.140 ns (func, slow), 0.013 ns (shift, fast), 0.070 ns (shift, slow) | 12 |
| Register port clock | 50 ns | met (sign-off slack check) | 12 |
| Port budgets and skew at port registers | locked limits | pass, port skew 0.408 ns | 12 |
| Clock slew at typical | <= 150 ps | 56 ps | 12 |
| Output throughput | >= 0.99 words per cycle | 1.00 | 12, bench `test=workload` |
| Header latency | <= 5 edges after launch | 4 edges | bench `test=latency` |
| Cell count (logic cells) | about 31,000 | 35,028 at STROBE_SLOTS = 4 | 12 |
| Utilization (cells and SRAMs over the core outside the notch) | 51 to 53% | 52.0% | 12 |
| Outline | 4608 x 604.80 um (locked), 12 to 1 within 10% | 4608 x 604.80 um, 7.62 to 1 (aspect missed) | 12 |
| Static IR drop | <= 3% per rail | 0.10% | 12 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, no TopMetal2 shape | 12 |
| Notch and die edge | no cells, no Metal1 to Metal3 in the notch, every shape inside the die | clean (`make check-topmetal`) | 12 |
| Keep-outs and legalization | keep-outs in place at every stage, moves <= 5 rows | largest move 15.4 um, mean 2.3 um | 12 |
| DRC (main and extra rules), LVS | clean | 0 markers, LVS pass | 12 |
| Coverage | 90% lines and branches | 100% lines, 100% branches | 12 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20, the four survivors proved unobservable (run 09) | 12 |
| Power on the workload | | 84.1 mW at typical | 12 |

## Open items

- The aspect ratio is 7.62 to 1, not 12 to 1 within 10%, and check-aspect
  fails on it (listed in `signoff/pending`). At 52% utilization run 08's
  898,444 um2 of standard cells needed a height of 603.19 um, and 384 um
  leaves 404,754 um2, less than the 525,902 um2 of the scan flops alone
  (specification, section 10.5).
- Setup at the slow corner passes by 13 ps. The worst path runs from
  region 4's column_mask[0], whose output drives 212 fF with a 1.1 ns slew,
  through the grant logic to grant_address[2], and ends in a 0.75 ns hold
  delay cell that the capture registers' earlier clock made necessary
  (runs/, run 10). The ECO must not lengthen region paths.
- Hold in shift mode at fast passes by 12.5 ps on the reg_rst_n input to its
  synchronizer's first stage.
- The flow's own final timing reads 0.444 ns of setup slack where sign-off
  reads 0.013 ns, because the flow extracts nominal wires and sign-off reads
  the slow corner at 1.12 times their capacitance. Only the capacitance
  limits are repaired at sign-off's scale (flow/route_eco.tcl), not setup.
- The truncation-mode ECO revision is not signed off. Its specification,
  review (design review E-1 to E-8), RTL, testbench and model patches and
  the equivalence checks with the mode at 0 are done. Its layout (runs/,
  run 13) adds 609 cells and moves none, against a budget of 953, and
  passes the frozen, equiv, slack, electrical, placement, routing, antenna
  and parasitics checks of sign-off, with setup slack of 0.034 ns and hold
  slack of 13 ps. Its full sign-off failed gatesim and rtl, most likely
  because the patched copy's design file still names the frozen RTL and an
  older bench patch, and its DRC had not ended. The ECO is not yet part of
  `make signoff`, its hand-off views are not built, and release 1.0 has not
  been made.
- Two mutants of the ECO RTL survive the ECO bench (the start gate's
  almost-full term stuck at 0, and the end condition's grant term in
  region 3), and need better tests.
- Four mutants of the base survive the testbench. Proofs show that no
  input the interface specification allows can expose them (`make
  proofs-mutants`, specification section 11). The proofs on the ready
  count assume the frame builder's rule of freeing only a finished slot,
  which the bench checks by assertion but no proof covers.
- DRC density was not checked.
- The flow's SPEF is one nominal extraction used at both corners, as in
  sign-off's own extraction, so the Liberty models and the stand-alone SDC
  figures rest on nominal wires.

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
| `make signoff` | every stage to the GDS, the sign-off command and the project's checks |
| `make synth`, `floorplan`, `place`, `scan`, `cts`, `route`, `final` | one flow stage each, under `build/rdo_periphery/` |
| `make views` | hand-off views under `build/rdo_periphery/views/`: GDS, LEF, Liberty and SPEF at slow and fast, netlist, stand-alone SDC per mode and corner, pin order (`VIEWS_DB_DIR` selects another revision's database) |
| `make check-all` | the project's own checks and their bad cases |
| `make proofs-mutants`, `proofs-mutants-bad` | the SBY proofs of the surviving mutants, and their bad cases |
| `make eco-sources` | the ECO revision's sources: the frozen RTL, bench, model and tests with `eco/*.patch` applied, under `build/eco/src/` |
| `make eco-test-model`, `eco-bench`, `eco-bench-bad` | the ECO's model tests and testbench (every base run with the mode off, the truncation runs with it on), and the bench's bad case |
| `make eco-equiv`, `eco-equiv-bad` | bounded equivalence checks and proofs of every changed unit against the frozen RTL with the mode at 0 (about 30 minutes on two cores), and their bad case |
| `make eco-final` | the layout ECO on the base's final database, under `build/rdo_periphery_eco/` (not yet clean, see the open items) |

Every stage writes its database under `build/rdo_periphery/` and is redone
only when the content of its inputs changes. `STROBE_SLOTS`, `DIE_HEIGHT`
and `THREADS` can be set on the make command line. A whole `make signoff`
takes about two hours on 8 threads, most of it in the DRC deck.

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
| hand-off views read back (LEF, Liberty, SDC) | `check-views` |
| ECO with the mode at 0 against the frozen RTL: bounded check and proof of each changed unit and the top-level wiring (`eco/equiv.mk`) | `eco-equiv`, `eco-equiv-bad` |
| ECO layout on the base's final database, then the scan, top-metal, pin, floorplan and clock checks on it (`flow/eco/eco_flow.mk`, run 12) | `eco-final`, `eco-checks` |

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
