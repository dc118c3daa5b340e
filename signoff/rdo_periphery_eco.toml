# ----------------------------------------------------------------------------
# rdo_periphery_eco.toml  Sign-off of the truncation-mode ECO revision
# ----------------------------------------------------------------------------

include  = "signoff/rdo_periphery_eco.limits.toml"
design   = "build/eco/src/design.json"
patience = 3

[files]
synth = "build/rdo_periphery_eco/1_synth.v"
odb   = "build/rdo_periphery_eco/6_final.odb"
gds   = "build/rdo_periphery_eco/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after synthesis; both test inputs are 0 in functional mode"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.xfer_req", "u_reg_file.xfer_ack"]
reason = "request and acknowledge levels of the four-phase register handshake, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.xfer_addr", "u_reg_port.xfer_we", "u_reg_port.xfer_wdata"]
reason = "held by the front end from the start of a transfer to its acknowledge; the clk side uses them only once its request synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_file.xfer_rdata"]
reason = "held by the register file while its acknowledge is high; the front end loads reg_rdata only once its acknowledge synchronizer shows it"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin, into the reset synchronizers of the centre and of each region, and into the clk reset state seen on reg_clk"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
modes  = ["func"]
reason = "register-port reset pin, into its reset synchronizer"

# ---------------------------------------------------------------- frozen base
# The netlist, placement, clock tree, fill and wiring change by the patch,
# so only the outline and the pins are held to the base.
[frozen]
start  = "build/rdo_periphery/6_final.odb"
keep   = ["outline", "pins", "pin_order"]
reason = "the functional patch adds and sweeps logic, places it with its repair buffers and antenna diodes among the locked base cells, places the fill anew, hangs its flops on existing clock leaves and reroutes the nets whose pins changed; no outline, pin or pin-order change is expected, so nothing is excepted"

# ---------------------------------------------------------------- ECO size
# 2% of the base's placed cells, fill left out. At STROBE_SLOTS = 8 run
# 27's base has 40,276 at 589.68 um, and the bar is 2% of 39,850, so that
# it holds for a rebuilt base whose count is up to 1% lower.
[[goal]]
figure = "cells_added"
max    = 797

[[goal]]
figure = "cells_moved"
max    = 797
