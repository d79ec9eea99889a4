# ----------------------------------------------------------------------------
# thames_dhr_shift.sdc : scan shift mode constraints
# ----------------------------------------------------------------------------

set clk_period      10000
set ring_clk_period 10000
set scan_mode           1

set draw_delay       4000
set l2_delay         4000
set notify_delay     4000
set update_delay     4000
set ring_delay       4000
set scan_delay       4000

source constraints/thames_dhr_modes.sdc
