# ----------------------------------------------------------------------------
# setup.tcl : scan flops and the outline ahead of the floorplan
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan.tcl]

scan_connect_enable

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# ORFS reads the outline before any later floorplan hook, so it is derived
# here from the area of the scan netlist: 53% utilization of cells and
# macros in a 1:2 core. The core width is a multiple of the row height, so
# both sides fall on the site grid. The die adds a margin twice as deep at
# the bottom and top as at the sides, so it is 1:2 as well, and the outer
# rails keep their vias.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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

set utilization 0.53
set row_height  0.27
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width  [expr {$row_height * ceil(sqrt($core_area / 2) / $row_height)}]
set height [expr {2 * $width}]

set margin 1.08
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin [expr {2 * $margin}] \
    [expr {$margin + $width}] [expr {2 * $margin + $height}]]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 4 * $margin}]]

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $width $height [expr {100 * ($cell_area + $macro_area) / $width / $height}]]
