# ----------------------------------------------------------------------------
# thames_dhr_eco.toml : sign-off configuration of the late change
# ----------------------------------------------------------------------------

include = ["signoff/thames_dhr.limits.toml", "signoff/thames_dhr.bumps.toml"]
design  = "eco/design.json"

# At 79,000 cells and 20 macros the proofs and gate-level runs take several
# times a small block's; each tool's time-out is tripled.
patience = 3

# The ECO database is built under build/eco from the frozen database and the
# patched sources in build/eco/tree. start names the frozen database and
# stage the ECO's, so that a check can also run on another start or on the
# ECO's global-routed database (-D stage=5_1_eco_grt).
[vars]
start = "build/thames_dhr/results/asap7/thames_dhr/base/6_final.odb"
stage = "6_final"

[files]
synth = "build/eco/thames_dhr/results/asap7/thames_dhr/base/1_2_yosys.v"
odb   = "build/eco/thames_dhr/results/asap7/thames_dhr/base/$stage.odb"
gds   = "build/eco/thames_dhr/results/asap7/thames_dhr/base/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen database
# ----------------------------------------------------------------------------

[frozen]
start  = "$start"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the late change adds logic, puts its send-all term between compare_send_all and its readers, puts its lane hold between lane_open and its readers, gives 26 registers and four clock gates of expand and intake, with the clock tree's copies of those gates, new next-state or enable logic, removes the 180 frozen gates that drove only their old inputs (listed in except), puts the hold rounds' buffers (eco_hold_buffer_*, in the instance list) in front of frozen endpoints' pins, which changes those frozen nets, and joins the scan chains, clock leaves and scan enable tree, so only the ports, pins, outline and placement are held"
# except: the frozen cells that flow/eco.tcl removes on the ECO database,
# as make eco-except prints them from its log (run signoff-13); the placement
# check counts a removed cell as a change and an added one not.
except = [
    "_086018_", "_086019_", "_086020_", "_086021_", "_086022_", "_086023_",
    "_086024_", "_086025_", "_086026_", "_086027_", "_086028_", "_086029_",
    "_086030_", "_086031_", "_086032_", "_086033_", "_086034_", "_086035_",
    "_086036_", "_086037_", "_086038_", "_086039_", "_086040_", "_086041_",
    "_086042_", "_086043_", "_086044_", "_086045_", "_086052_", "_086053_",
    "_086054_", "_086055_", "_086056_", "_086057_", "_086058_", "_086059_",
    "_086062_", "_086063_", "_086064_", "_086065_", "_086066_", "_086067_",
    "_086068_", "_086069_", "_086070_", "_086071_", "_086073_", "_086083_",
    "_086089_", "_086090_", "_086091_", "_086092_", "_086093_", "_086095_",
    "_086096_", "_086097_", "_086098_", "_086099_", "_086100_", "_086101_",
    "_086102_", "_097367_", "_097368_", "_097369_", "_097378_", "_097379_",
    "_097380_", "_097391_", "_097392_", "_097393_", "_097394_", "_097396_",
    "_097397_", "_097415_", "_097416_", "_097417_", "_097418_", "_097421_",
    "_097422_", "_097423_", "_097424_", "_097425_", "_097426_", "_097427_",
    "_097428_", "_097429_", "_097430_", "_097431_", "_097432_", "_097433_",
    "_097434_", "_097437_", "_097438_", "_097439_", "_097440_", "_097441_",
    "_097443_", "_097444_", "_097445_", "_097446_", "_097447_", "_097448_",
    "_097449_", "_097450_", "_097451_", "_097452_", "_097453_", "_097454_",
    "_097455_", "_097456_", "_107378_", "_107379_", "_107380_", "_107381_",
    "_107382_", "_107383_", "_107384_", "_107385_", "_107386_", "_107387_",
    "_107388_", "_107389_", "_107390_", "_107392_", "_107393_", "_107394_",
    "_107395_", "_107396_", "_107397_", "_107398_", "_107399_", "_107400_",
    "_112714_", "_112715_", "_112720_", "_112721_", "_112722_", "_112723_",
    "_112728_", "_112729_", "_112730_", "_112732_", "_112733_", "_112734_",
    "_112735_", "_112736_", "_112738_", "_112739_", "_112803_", "_112804_",
    "_112805_", "_112806_", "_112807_", "_112808_", "_112809_", "_112810_",
    "_112811_", "_112812_", "_112813_", "_112814_", "_112815_", "_112816_",
    "_112817_", "_112818_", "_112849_", "_112850_", "_112851_", "_113018_",
    "_113019_", "_113020_", "_113021_", "_113022_", "_113023_", "_113025_",
    "input683", "load_slew20162", "load_slew20164", "place15595", "rebuffer31175", "wire20163"
]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/eco/tree/constraints/thames_dhr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco/tree/constraints/thames_dhr_shift.sdc"]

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
to     = ["u_config_cdc.cmd_code", "u_config_cdc.cmd_stage"]
reason = "the command is held in ring_clk while cmd_code and cmd_stage load on the synchronized command request"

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

# ----------------------------------------------------------------------------
# Goals of the late change
# ----------------------------------------------------------------------------

# The late run of the bench repeats the hit figures with invalidations in
# the stream, times a flagged all-hit draw, and counts the updates of a
# 64-binding draw after a clear.
[[goal]]
figure = "bench_late_hit_latency_cycles"
max    = 8

[[goal]]
figure = "bench_late_hit_draw_cycles"
max    = 32

[[goal]]
figure = "bench_late_flagged_draw_cycles"
max    = 32

[[goal]]
figure = "bench_late_bindings_after_clear"
min    = 64
