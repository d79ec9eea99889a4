# ----------------------------------------------------------------------------
# thames_dhr.toml : sign-off configuration of the frozen block
# ----------------------------------------------------------------------------

include = "signoff/thames_dhr.limits.toml"
design  = "design.json"

[files]
synth = "build/thames_dhr/results/asap7/thames_dhr/base/1_2_yosys.v"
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
reason = "synthesis maps scan flops with their scan inputs tied off, and the chains are stitched by placement"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit ships no usable simulation model for these, so the project's own
# models stand in, with the LEF's pins.
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# In func mode the scan inputs reach only scan-data pins of the flops, which
# the case analysis on scan_en does not cut in the timer. They get the
# intake's budget on the west edge, so that no input is unconstrained.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The window covers the workload's sustained streams and leaves out the
# reset, the shadow clear and the warm-up draws.
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
