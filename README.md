# rdo_periphery

The column-drain readout periphery of a monolithic pixel sensor, in IHP
SG13G2 at 133 MHz. It reads the 512 x 256 pixel matrix as 128 double
columns, merges neighbouring hits into 16-bit cluster words, buffers each
region's words in a 256x16 two-port SRAM, and sends every strobe to the
serializer as one self-describing frame of 16-bit words. The block is a flat
strip 4608 um wide under the matrix, with eight region units, a central
column for the strobe manager, frame builder and register file, and a notch
in the bottom edge kept for the serializer's PLL.

![Placed trial (run 04)](doc/layout.png)

The block is **not signed off**. The RTL and testbench pass their sign-off
checks, and the design is placed with setup met; the clock tree, routing and
the full sign-off run are open.

## Targets and results

Each figure names the run in `runs/` that gave it.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (setup) | 7.518 ns, WNS >= 0 | WNS 0.000 ns at placement, ideal clock | 05 |
| Hold, slow and fast | >= 0 | -0.400 ns at placement (SRAM inputs, not yet repaired) | 05 |
| Register port clock | 50 ns | met at placement | 05 |
| Port budgets | locked limits | sdc, constrained, exceptions pass (early sign-off) | 05 |
| Output throughput | >= 0.99 words per cycle | 1.00 | bench `test=workload` |
| Header latency | <= 5 edges after launch | 4 edges | bench `test=latency` |
| Cell count (logic cells) | about 31,000 | 34,834 at STROBE_SLOTS = 4 | 01 |
| Utilization | 51 to 53% | 47.4% at the trial height 627.48 um | 05 |
| Aspect ratio | about 12 to 1 | 7.3 to 1 (trial) | 05 |
| Static IR drop | <= 3% per rail | 0.37% VDD, 1.46% VSS (early estimate at 8 slots) | 03 |
| Signal layers | Metal1 to Metal5 | routing not yet run | |
| DRC, LVS | clean | not yet run | |

## Running

The test command is `make ci`. It runs the model tests, the function
checks of `signoff` (lock, design, bench, coverage, mutants), the flow
through placement with its gate and floorplan check, and the early
sign-off run on the placed database.

| Target | What it does |
|---|---|
| `make ci` | everything that CI runs |
| `make synth` | Yosys synthesis to `build/rdo_periphery/1_synth.v` |
| `make floorplan` | floorplan, SRAMs, pins and power grid |
| `make place` | placement with setup repair and timing reports |
| `make flow-check` | the placed-design gate and the floorplan check |

Every stage writes its database under `build/rdo_periphery/` and is redone
only when the content of its inputs changes. `STROBE_SLOTS`, `DIE_HEIGHT`
and `THREADS` can be set on the make command line.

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
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table and run records |
| `tests/` | model tests and hand-written cases |
