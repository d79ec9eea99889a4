# ----------------------------------------------------------------------------
# thames_dhr_func.sdc : functional mode constraints
# ----------------------------------------------------------------------------

set clk_period       1176
set ring_clk_period  5000
set scan_mode        0

set draw_delay        530
set l2_delay          590
set notify_delay      590
set update_delay      765
set ring_delay       2000
set scan_delay        530

source constraints/thames_dhr_modes.sdc
