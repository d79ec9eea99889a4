# ----------------------------------------------------------------------------
# grt_post.tcl : port-register clock gates after global route
# ----------------------------------------------------------------------------

# Moved clock pins leave the global-route estimate inconsistent for
# repair_design (EST-0104), so the gates are moved after the stage's
# repairs. First the SRAMs more than 60 ps ahead of the mean flop arrival are
# brought back towards 50 ps, in two passes: global route read their leads
# up to 100.8 ps on signoff-7's database, and the plan has about 50 at SS.
# Their moves reroute tree nets and shift the other arrivals, so the port
# registers follow. Hold is then repaired again on the moved clock (hold
# margin 10 ps and setup margin 35 ps, as in the stage's repair,
# flow/grt_pre.tcl).
source [file join [file dirname [file normalize [info script]]] port_clock.tcl]
::port_clock_bound_macros 60.0 50.0
::port_clock_bound_macros 60.0 50.0
::port_clock_repair 40.0 2
::port_clock_hold_repair 10.0 35.0
