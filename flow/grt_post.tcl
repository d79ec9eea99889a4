# ----------------------------------------------------------------------------
# grt_post.tcl : port-register clock gates after global route
# ----------------------------------------------------------------------------

# Moved clock pins leave the global-route estimate inconsistent for
# repair_design (EST-0104), so the gates are moved after the stage's
# repairs. Hold is then repaired again on the moved clock (hold margin
# 10 ps and setup margin 35 ps, as in the stage's repair, flow/grt_pre.tcl).
source [file join [file dirname [file normalize [info script]]] port_clock.tcl]
::port_clock_repair 40.0 2
::port_clock_hold_repair 10.0 35.0
