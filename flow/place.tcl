# ----------------------------------------------------------------------------
# place.tcl : scan chains stitched on a first placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan.tcl]

# The chains follow the placement, so a first placement without timing gives
# the flops their rough places. The timing-driven global placement then
# starts again from the stitched netlist.
global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

scan_stitch
