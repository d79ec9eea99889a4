# ----------------------------------------------------------------------------
# place_timing.tcl : setup repair after global placement
# ----------------------------------------------------------------------------

# ORFS repairs setup at the floorplan without wires and next after the
# clock tree. Repairing here, on placement parasitics and ahead of detailed
# placement, gives the placed database the timing that the tree starts from.
estimate_parasitics -placement
repair_timing_helper -setup
