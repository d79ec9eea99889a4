# ----------------------------------------------------------------------------
# thames_dhr.toml : sign-off configuration of the frozen block
# ----------------------------------------------------------------------------

include = ["signoff/thames_dhr.limits.toml", "signoff/thames_dhr.bumps.toml"]
design  = "design.json"

# At 79,000 cells and 20 macros the proofs and gate-level runs take several
# times a small block's; each tool's time-out is tripled.
patience = 3

[files]
synth = "build/fix_synth/results/asap7/thames_dhr/base/1_2_yosys.v"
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
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["l2_araddr[0]", "l2_araddr[1]", "l2_araddr[2]", "l2_araddr[3]", "l2_araddr[4]", "l2_arlen", "l2_arsize", "l2_arburst"]
reason = "every read is one aligned 32-byte beat: INCR, length 0, size 5, address bits 4 to 0 zero"

[[allow]]
what   = "constant_output"
names  = ["l2_arid[4]", "l2_arid[5]"]
reason = "the read ID is the MSHR entry number, and 16 entries need only bits 3 to 0"

[[allow]]
what   = "unread_input"
names  = ["l2_rlast", "l2_rresp[0]"]
reason = "every read is a single beat, and SLVERR and DECERR are told apart from OKAY and EXOKAY by bit 1 alone"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.u_first", "u_core_reset_sync.u_second"]
modes  = ["func"]
reason = "asynchronous assertion, release through two flops on clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.u_first", "u_ring_reset_sync.u_second"]
modes  = ["func"]
reason = "asynchronous assertion, release through two flops on ring_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_cdc.config_request", "u_config_cdc.config_ack", "u_config_cdc.command_request", "u_config_cdc.command_ack", "u_config_cdc.cfg_loaded", "u_config_cdc.need_image", "u_counters.snapshot_request", "u_counters.snapshot_ack", "u_miss_tracker.axi_error_sticky"]
reason = "four-phase request and acknowledge levels, and status levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.held_image"]
to     = ["u_config_cdc.staged_image"]
reason = "the configuration image is held in ring_clk while its clk copy is clocked by a gate that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.command_held"]
to     = ["u_config_cdc.cmd_code"]
reason = "the command is held in ring_clk while cmd_code loads on the synchronized command request"

[[crossing]]
scheme = "qualified"
from   = ["u_counters.snapshot"]
to     = ["u_counters.counter_values"]
reason = "the counter snapshot is held in clk while its ring_clk copy is clocked by a gate that the ring side's own snapshot request enables together with the acknowledge synchronized from clk"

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
