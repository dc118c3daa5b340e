# ----------------------------------------------------------------------------
# rdo_periphery.toml  Sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include = "signoff/rdo_periphery.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/rdo_periphery/1_synth.v"
odb   = "build/rdo_periphery/6_final.odb"
gds   = "build/rdo_periphery/6_final.gds"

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
