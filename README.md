# rdo_periphery

The column-drain readout periphery of a monolithic pixel sensor, in IHP
SG13G2 at 133 MHz. It reads the 512 x 256 pixel matrix as 128 double
columns, merges neighbouring hits into 16-bit cluster words, buffers each
region's words in a 256x16 two-port SRAM, and sends every strobe to the
serializer as one self-describing frame of 16-bit words. The block is a flat
strip 4608 um wide under the matrix, with eight region units, a central
column for the strobe manager, frame builder and register file, and a notch
in the bottom edge kept for the serializer's PLL.

![Routed layout at the frozen height (run 08)](doc/layout.png)

The routed layout at the frozen height of 604.80 um gives **SIGNOFF PASS**
from `signoff run signoff/rdo_periphery.toml` (run 08). Two of the
project's own checks fail on it, so `make check-all` fails: the aspect ratio
(`check-floorplan`) and shapes past the die edge (`check-topmetal`). Both
are listed in `signoff/pending`. The RTL is frozen at commit 45a8bda (tag
`rtl-freeze`).

## Targets and results

Each figure names the run in `runs/` that gave it. Run 08 is the full pass
at the frozen height, from the committed flow with `DIE_HEIGHT=604.80`,
judged by the sign-off command and the project's checks.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow | 7.518 ns | slack 0.403 ns (func), 19.13 ns (shift) | 08 |
| Hold at fast and slow | slack >= 0 | 0.002 ns (func, fast), 0.006 ns (shift, fast) | 08 |
| Register port clock | 50 ns | met (sign-off slack check) | 08 |
| Port budgets and skew at port registers | locked limits | pass, port skew 0.327 ns | 08 |
| Clock slew at typical | <= 150 ps | 81 ps | 08 |
| Output throughput | >= 0.99 words per cycle | 1.00 | 08, bench `test=workload` |
| Header latency | <= 5 edges after launch | 4 edges | bench `test=latency` |
| Cell count (logic cells) | about 31,000 | 35,028 at STROBE_SLOTS = 4 | 08 |
| Utilization (cells and SRAMs over the core outside the notch) | 51 to 53% | 51.86% | 08 |
| Outline | 4608 um wide, 12 to 1 within 10% | 4608 x 604.80 um, 7.62 to 1 (missed) | 08 |
| Static IR drop | <= 3% per rail | 0.78% | 08 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, no TopMetal2 shape | 08 |
| Notch | no cells, no Metal1 to Metal3 | clean (`make check-topmetal`) | 08 |
| DRC (main and extra rules), LVS | clean | 0 markers, LVS pass | 08 |
| Coverage | 90% lines and branches | 100% lines, 100% branches | 09 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20, the four survivors proved unobservable | 09 |
| Power on the workload | | 84.1 mW at typical | 08 |

## Open items

- Hold at the fast corner passes by 1.6 ps in func mode, which leaves no
  margin for the ECO. Most of the 1,159 hold buffers sit at the matrix
  inputs, whose minimum input delay is 0.
- Four mutants survive the testbench. Proofs show that no input the
  interface specification allows can expose them (`make proofs-mutants`,
  specification section 11). The proofs on the ready count assume the
  frame builder's rule of freeing only a finished slot, which the bench
  checks by assertion but no proof covers.
- The aspect ratio is 7.62 to 1, not 12 to 1 within 10%. At 52%
  utilization the 898,444 um2 of standard cells need a height of 603.19 um.
  A height of 384 um leaves 404,754 um2, which is less than the 525,902 um2
  of the scan flops alone (specification, section 10.5).
- Shapes on 15 layers of the GDS lie past the die edge. The TopMetal1
  straps reach up to 0.63 um beyond it and their via stacks 0.31 um. The
  rails, wells and implants of the cells in the edge rows and columns reach
  0.24 um beyond it, because the core coincides with the die.
- DRC density was not checked.
- The flow's SPEF is one nominal extraction used at both corners, so the
  Liberty models and the stand-alone SDC figures rest on nominal wires and
  show more margin than sign-off's own extraction.

## Running

The test command is `make ci`. It runs the model tests, the function
checks of `signoff` (lock, design, bench, coverage, mutants), the proofs
that answer the surviving mutants and their bad cases, the four-state
check and the bad cases of the project's own checks, the flow through
placement with its gate and floorplan check, and the early sign-off run on
the placed database. It takes about 10 minutes.

| Target | What it does |
|---|---|
| `make ci` | everything that CI runs |
| `make signoff` | every stage to the GDS, the sign-off command and the project's checks |
| `make synth`, `floorplan`, `place`, `scan`, `cts`, `route`, `final` | one flow stage each, under `build/rdo_periphery/` |
| `make views` | hand-off views under `build/rdo_periphery/views/`: GDS, LEF, Liberty and SPEF at slow and fast, netlist, stand-alone SDC per mode and corner, pin order (`VIEWS_DB_DIR` selects another revision's database) |
| `make check-all` | the project's own checks and their bad cases |
| `make proofs-mutants`, `proofs-mutants-bad` | the SBY proofs of the surviving mutants, and their bad cases |

Every stage writes its database under `build/rdo_periphery/` and is redone
only when the content of its inputs changes. `STROBE_SLOTS`, `DIE_HEIGHT`
and `THREADS` can be set on the make command line. A whole `make signoff`
takes about an hour and a half on 8 threads, most of it in the DRC deck.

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
