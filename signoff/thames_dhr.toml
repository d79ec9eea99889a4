# ----------------------------------------------------------------------------
# thames_dhr.toml : sign-off configuration of the frozen block
# ----------------------------------------------------------------------------

include = "signoff/thames_dhr.limits.toml"
design  = "design.json"

[files]
synth = "build/thames_dhr/results/asap7/thames_dhr/base/1_synth.v"
odb   = "build/thames_dhr/results/asap7/thames_dhr/base/6_final.odb"
gds   = "build/thames_dhr/results/asap7/thames_dhr/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/thames_dhr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/thames_dhr_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"
