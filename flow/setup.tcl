# ----------------------------------------------------------------------------
# setup.tcl : scan flops and the outline ahead of the floorplan
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan.tcl]

scan_connect_enable

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# ORFS reads the outline before any later floorplan hook, so it is set here.
# The outline is fixed at RTL freeze from the frozen scan netlist: 9,488 um2
# of cells and 14,673 um2 of macros at 53% utilization give 45,587 um2, so a
# 1:2 core is 150.98 um wide, rounded up to 151.2 um on the row grid. The die
# adds a margin twice as deep at the bottom and top as at the sides, so it is
# 1:2 as well, and the outer rails keep their vias.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set width  151.200
set height 302.400
set margin 1.080

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin [expr {2 * $margin}] \
    [expr {$margin + $width}] [expr {2 * $margin + $height}]]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 4 * $margin}]]

# utilization of the netlist as read
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $width $height [expr {100 * ($cell_area + $macro_area) / $width / $height}]]
