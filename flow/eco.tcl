# ----------------------------------------------------------------------------
# eco.tcl : late change moved into the frozen database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 1_synth.sdc
source [file join [file dirname [info script]] eco_procs.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Scan and other inputs reached through a buffer or inverter and any
# buffers after it
proc buffered_loads {inst} {
    set scan 0
    set functional 0
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
            continue
        }
        foreach load [[$out getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set cell [$load getInst]
            if {[[$load getMTerm] getName] eq "SI"} {
                incr scan
            } elseif {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
                lassign [buffered_loads $cell] more_scan more_functional
                incr scan $more_scan
                incr functional $more_functional
            } else {
                incr functional
            }
        }
    }
    list $scan $functional
}

proc is_register {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Frozen state
# ----------------------------------------------------------------------------

remove_fillers

set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# A routed start keeps its guides, and only the nets changed below are
# routed again. A start before global route is routed in full.
source $::env(FASTROUTE_TCL)
set routed [grt::have_routes]
if {$routed} {
    global_route -start_incremental
}


# ----------------------------------------------------------------------------
# Cells and nets from the edit list
# ----------------------------------------------------------------------------

set added_cells {}
set clock_pins {}
set changed_nets {}
set changed_cells {}

set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
    lassign [split $line \t] action name field value source
    switch $action {
        net {
            odb::dbNet_create $block $name
        }
        register - gate - cell {
            set master [$db findMaster $field]
            if {$master eq "NULL"} {
                error "eco: no master $field for $name"
            }
            lappend added_cells [odb::dbInst_create $block $master $name]
        }
        connect {
            set net [$block findNet $value]
            if {$net eq "NULL"} {
                error "eco: no net $value for $name/$field"
            }
            [[$block findInst $name] findITerm $field] connect $net
        }
        changed {
            set iterm [[$block findInst $name] findITerm $field]
            lappend changed_nets [[$iterm getNet] getName]
            lappend changed_cells [$block findInst $name]
            $iterm disconnect
            $iterm connect [$block findNet $value]
        }
        clock {
            lappend clock_pins [list [$block findInst $name] $field $value $source]
        }
        splice {
            set frozen_net [$block findNet $name]
            set spliced [$block findNet $field]
            if {$frozen_net eq "NULL" || $spliced eq "NULL"} {
                error "eco: splice of $name onto $field names a missing net"
            }
            set moved 0
            foreach iterm [$frozen_net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![dict exists $cells_before [$inst getName]]
                        || [[$iterm getMTerm] getName] eq "SI"} {
                    continue
                }
                # A buffer tree that feeds only scan inputs is the chain, which
                # stays on the register. Moved with the readers, the hold
                # buffers after compare_send_all[1] cut chain 8 there (run
                # eco-10d). One that feeds both would carry the new value
                # into the chain.
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    lassign [buffered_loads $inst] scan functional
                    if {$scan && $functional} {
                        error "eco: splice of $name reaches a scan input through [$inst getName]"
                    }
                    if {$scan} {
                        continue
                    }
                }
                $iterm disconnect
                $iterm connect $spliced
                lappend changed_cells $inst
                incr moved
            }
            puts "eco: $moved readers of $name moved onto $field"
        }
        default {
            error "eco: unknown edit $action"
        }
    }
}
close $edits

set added_flops [lmap inst $added_cells {if {[is_register $inst]} {set inst} else continue}]
set endpoint_cells [concat $changed_cells [lmap inst $added_cells {if {[$inst findITerm CLK] ne "NULL"} {set inst} else continue}]]

# Frozen logic that drove only the old inputs of the changed registers. The
# nets go by name, since the copies of a split clock gate share their old
# enable and a net is destroyed only once.
set removed 0
while {[llength $changed_nets]} {
    set net [$block findNet [lindex $changed_nets end]]
    set changed_nets [lrange $changed_nets 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        continue
    }
    set driver [net_driver $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {[is_register $inst] || [[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend changed_nets [[$iterm getNet] getName]
            }
        }
        puts "eco: removed [$inst getName]"
        odb::dbInst_destroy $inst
        incr removed
    }
    odb::dbNet_destroy $net
}
puts "eco: [llength $added_cells] cells and [llength $added_flops] flops added, $removed frozen cells removed"

# ----------------------------------------------------------------------------
# Global placement of the added cells
# ----------------------------------------------------------------------------

# Every frozen cell is locked, so the placer moves only the added ones.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# The kept area, the soft blockage at the south mouth of the shadow
# channel, lies in the band between the reorder macros and the shadow
# macros. The band already carries the frozen block's busiest routing, to
# the reorder and shadow macros' pins: with the added logic of dedupe there,
# its route guides overfilled about 33 times the frozen gcells (run
# eco-10a). The added logic therefore goes to the free rows of the zones in
# ECO_ZONES beside the shadow macros, tile by tile, so that no tile ends
# fuller than the frozen placement's own typical tile.
set kept {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && [$blockage getMaxDensity] < 100} {
        lappend kept $blockage
    }
}
if {[llength $kept] != 1} {
    error "eco: [llength $kept] partial blockages found, expected the kept area alone"
}

# The blockage kept the area free for this change. It is lifted while the
# added cells are placed and put back as it was afterwards.
set blockage [lindex $kept 0]
set box [$blockage getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] kept_x0 kept_y0 kept_x1 kept_y1
set kept_density [$blockage getMaxDensity]
odb::dbBlockage_destroy $blockage

# Row area and frozen cell area per tile
proc tile_areas {size} {
    set free [dict create]
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set y [expr {[$box yMin] / $size}]
        for {set x [expr {[$box xMin] / $size}]} {$x * $size < [$box xMax]} {incr x} {
            set left  [expr {max([$box xMin], $x * $size)}]
            set right [expr {min([$box xMax], ($x + 1) * $size)}]
            dict incr free "$x $y" [expr {($right - $left) * ([$box yMax] - [$box yMin])}]
        }
    }
    set used [dict create]
    foreach inst $::locked {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lassign [location $inst] x y
        dict incr used "[expr {$x / $size}] [expr {$y / $size}]" \
            [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
    list $free $used
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc cell_area {inst} {
    expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}
}

# Density limit: the 90th percentile of the frozen 10 um tiles that are at
# least half rows
set coarse [expr {round(10.0 * $dbu)}]
lassign [tile_areas $coarse] free used
set densities {}
dict for {tile area} $free {
    if {$area >= $coarse * $coarse / 2} {
        set cells [expr {[dict exists $used $tile] ? [dict get $used $tile] : 0}]
        lappend densities [expr {double($cells) / $area}]
    }
}
set densities [lsort -real $densities]
set density_limit [lindex $densities [expr {int(0.9 * [llength $densities])}]]
puts [format "eco: frozen 10 um tiles: %d, median density %.3f, 90th percentile %.3f" \
    [llength $densities] [lindex $densities [expr {[llength $densities] / 2}]] $density_limit]

# Zones beside the shadow macros: the band down to the reorder macros, the
# channel between the two shadow columns, and the rows east and west of
# them
set core [$block getCoreArea]
set shadow_boxes {}
set rob_top [$core yMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[string match *shadow* [$inst getName]]} {
        lappend shadow_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[string match *u_rob* [$inst getName]]} {
        set rob_top [expr {max($rob_top, [$box yMax])}]
    }
}
set shadow_west  [tcl::mathfunc::min {*}[lmap box $shadow_boxes {lindex $box 0}]]
set shadow_east  [tcl::mathfunc::max {*}[lmap box $shadow_boxes {lindex $box 2}]]
set shadow_south [tcl::mathfunc::min {*}[lmap box $shadow_boxes {lindex $box 1}]]
set west_column_east [tcl::mathfunc::max {*}[lmap box $shadow_boxes {
    if {[lindex $box 0] == $shadow_west} {lindex $box 2} else continue}]]
set east_column_west [tcl::mathfunc::min {*}[lmap box $shadow_boxes {
    if {[lindex $box 2] == $shadow_east} {lindex $box 0} else continue}]]
set zones [dict create \
    band      [list [$core xMin] $rob_top [$core xMax] $shadow_south] \
    channel   [list $west_column_east $shadow_south $east_column_west [$core yMax]] \
    east      [list $shadow_east $shadow_south [$core xMax] [$core yMax]] \
    northwest [list [$core xMin] $shadow_south $shadow_west [$core yMax]]]

# Capacity of each 5 um tile of the zones
set size [expr {round(5.0 * $dbu)}]
lassign [tile_areas $size] free used
set capacity [dict create]
set zone_of [dict create]
dict for {tile area} $free {
    lassign $tile tx ty
    set cx [expr {($tx + 0.5) * $size}]
    set cy [expr {($ty + 0.5) * $size}]
    dict for {zone box} $zones {
        if {$zone ni [concat $::env(ECO_ZONES) $::env(ECO_QUEUE_ZONES)]} {
            continue
        }
        lassign $box x0 y0 x1 y1
        if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
            set cells [expr {[dict exists $used $tile] ? [dict get $used $tile] : 0}]
            set room [expr {$density_limit * $area - $cells}]
            if {$room > 0} {
                dict set capacity $tile $room
                dict set zone_of $tile $zone
            }
            break
        }
    }
}
set total 0.0
dict for {tile room} $capacity {
    set total [expr {$total + $room}]
}
puts [format "eco: %d tiles of 5 um beside the shadow macros with %.1f um2 below the limit" \
    [dict size $capacity] [expr {$total / $dbu / $dbu}]]

# Groups: the valid bits of each stage with their set, clear and read
# logic, and the rest of dedupe's added cells. A logic cell joins a stage
# when most of the added cells that it shares a net with belong to it.
set group_of [dict create]
set dedupe_cells {}
foreach inst $added_cells {
    set name [$inst getName]
    if {![regexp {^(u_dedupe\.|eco_dedupe_)} $name]} {
        continue
    }
    lappend dedupe_cells $inst
    if {[regexp {valid_stage\\\[(\d)\\\]} $name -> stage]} {
        dict set group_of $name "stage$stage"
    } elseif {$::env(ECO_QUEUE_ZONES) ne "" && [regexp {rebind_lane} $name] && [$inst findITerm CLK] ne "NULL"} {
        dict set group_of $name queue
    } elseif {[$inst findITerm CLK] ne "NULL"} {
        dict set group_of $name shared
    }
}
for {set pass 0} {$pass < 6} {incr pass} {
    set joined 0
    foreach inst $dedupe_cells {
        set name [$inst getName]
        if {[dict exists $group_of $name]} {
            continue
        }
        set votes [dict create]
        set peers 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} {
                continue
            }
            foreach other [$net getITerms] {
                set peer [[$other getInst] getName]
                if {$peer ne $name && [dict exists $group_of $peer]} {
                    dict incr votes [dict get $group_of $peer]
                    incr peers
                }
            }
        }
        dict for {group count} $votes {
            if {2 * $count > $peers} {
                dict set group_of $name $group
                incr joined
            }
        }
    }
    if {!$joined} {
        break
    }
}
set members [dict create queue {} shared {} stage0 {} stage1 {} stage2 {} stage3 {}]
foreach inst $dedupe_cells {
    set name [$inst getName]
    dict lappend members [expr {[dict exists $group_of $name] ? [dict get $group_of $name] : "shared"}] $inst
}

# The groups are placed outward from the frozen drivers of the nets that
# the added cells of dedupe read, the mask queues first, then the shared
# group and the arrays one after another, each on the free tiles nearest
# that point within the zone of its first tile, so that no array is split
# between zones. The queues' pointers, valid bits and mask_head load on
# head_leave, which settles late in the cycle. ECO_QUEUE_ZONES, when set,
# gives the queues' flops a group and zones of their own by the band,
# since in the north-west rows, about 85 um from their drivers, they missed
# setup by up to 41 ps (run eco-10d).
set sum_x 0
set sum_y 0
set count 0
set seen_nets [dict create]
foreach inst $dedupe_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [dict exists $seen_nets [$net getName]]} {
            continue
        }
        dict set seen_nets [$net getName] 1
        set source [net_driver $net]
        if {$source ne "" && [dict exists $cells_before [[$source getInst] getName]]
                && ![[[$source getInst] getMaster] isBlock]} {
            lassign [location [$source getInst]] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
}
if {!$count} {
    error "eco: the added cells of dedupe read no frozen cell"
}
set anchor_x [expr {$sum_x / $count}]
set anchor_y [expr {min(max($sum_y / $count, $rob_top), $shadow_south)}]

# Buffers and repair come later, so each group asks for ECO_AREA_MARGIN
# more than its cells.
set demand [dict create]
dict for {group cells} $members {
    set area 0.0
    foreach inst $cells {
        set area [expr {$area + [cell_area $inst]}]
    }
    dict set demand $group [expr {$area * $::env(ECO_AREA_MARGIN)}]
}
set by_distance [lsort -real -index 1 [lmap tile [dict keys $capacity] {
    lassign $tile tx ty
    list $tile [expr {abs(($tx + 0.5) * $size - $anchor_x) + abs(($ty + 0.5) * $size - $anchor_y)}]
}]]
set tiles_of [dict create]
set anchors [dict create]
foreach group {queue shared stage0 stage1 stage2 stage3} {
    if {![llength [dict get $members $group]]} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set group_zone ""
    set allowed [expr {$group eq "queue" ? $::env(ECO_QUEUE_ZONES) : $::env(ECO_ZONES)}]
    while {[dict get $demand $group] > 0} {
        set index -1
        set position 0
        foreach entry $by_distance {
            set candidate_zone [dict get $zone_of [lindex $entry 0]]
            if {$candidate_zone in $allowed && ($group_zone eq "" || $candidate_zone eq $group_zone)} {
                set index $position
                break
            }
            incr position
        }
        if {$index < 0 && $group_zone eq ""} {
            error "eco: the zones [join $allowed {, }] have no room for group $group"
        }
        if {$index < 0} {
            # the zone is full, so the group goes on in the next nearest
            set group_zone ""
            continue
        }
        set tile [lindex $by_distance $index 0]
        set group_zone [dict get $zone_of $tile]
        set by_distance [lreplace $by_distance $index $index]
        set room [dict get $capacity $tile]
        dict lappend tiles_of $group [list $tile $room]
        dict set demand $group [expr {[dict get $demand $group] - $room}]
        lassign $tile tx ty
        set sum_x [expr {$sum_x + ($tx + 0.5) * $size}]
        set sum_y [expr {$sum_y + ($ty + 0.5) * $size}]
    }
    set count [llength [dict get $tiles_of $group]]
    dict set anchors $group [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Within its tiles a group's flops go in name order, row by row, and each
# logic cell goes to the tile with room nearest the mean of the cells on
# its nets, and legalization then moves them by a few microns.
proc fill_tile {inst tile offsets} {
    upvar $offsets used
    lassign $tile tx ty
    set k [expr {[dict exists $used "$tx $ty"] ? [dict get $used "$tx $ty"] : 0}]
    dict set used "$tx $ty" [expr {$k + 1}]
    set step [expr {round(1.0 * $::dbu)}]
    set x [expr {$tx * $::size + ($k % 4) * $step + $step / 2}]
    set y [expr {$ty * $::size + (($k / 4) % 4) * $step + $step / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set offsets [dict create]
set group_count [dict create]
dict for {group cells} $members {
    if {![llength $cells]} {
        continue
    }
    set tiles [lsort -integer -index 1 [lsort -integer -index 0 [lmap entry [dict get $tiles_of $group] {lindex $entry 0}]]]
    set left [dict create]
    foreach entry [dict get $tiles_of $group] {
        dict set left [lindex $entry 0] [lindex $entry 1]
    }
    set state {}
    set logic {}
    foreach inst $cells {
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend state $inst
        } else {
            lappend logic $inst
        }
    }
    set by_name [dict create]
    foreach inst $state {
        dict set by_name [$inst getName] $inst
    }
    set flop_area 0.0
    foreach inst $state {
        set flop_area [expr {$flop_area + [cell_area $inst]}]
    }
    set share [expr {$flop_area / max(1.0, [dict get $demand $group] + $flop_area)}]
    set index 0
    foreach name [lsort -dictionary [dict keys $by_name]] {
        set inst [dict get $by_name $name]
        while {$index < [llength $tiles] && [dict get $left [lindex $tiles $index]] <= 0} {
            incr index
        }
        set tile [lindex $tiles [expr {min($index, [llength $tiles] - 1)}]]
        fill_tile $inst $tile offsets
        dict set left $tile [expr {[dict get $left $tile] - [cell_area $inst] * $::env(ECO_AREA_MARGIN)}]
    }
    foreach inst $logic {
        lassign [dict get $anchors $group] x y
        $inst setLocation $x $y
    }
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach inst $logic {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} {
                    continue
                }
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {$peer ne $inst && [$peer getPlacementStatus] ni {NONE UNPLACED}} {
                        lassign [location $peer] px py
                        incr sum_x $px
                        incr sum_y $py
                        incr count
                    }
                }
            }
            if {$count} {
                $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            }
        }
    }
    foreach inst $logic {
        lassign [location $inst] x y
        set best ""
        set best_distance inf
        foreach tile $tiles {
            if {[dict get $left $tile] <= 0} {
                continue
            }
            lassign $tile tx ty
            set distance [expr {abs(($tx + 0.5) * $size - $x) + abs(($ty + 0.5) * $size - $y)}]
            if {$distance < $best_distance} {
                set best $tile
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            set best [lindex $tiles end]
        }
        fill_tile $inst $best offsets
        dict set left $best [expr {[dict get $left $best] - [cell_area $inst] * $::env(ECO_AREA_MARGIN)}]
    }
    foreach inst $cells {
        $inst setPlacementStatus LOCKED
    }
    lassign [dict get $anchors $group] ax ay
    puts [format "eco: group %-7s %4d cells in %3d tiles of 5 um, centre %.1f %.1f um" $group [llength $cells] \
        [llength $tiles] [expr {double($ax) / $dbu}] [expr {double($ay) / $dbu}]]
}

# Cells placed by hand: flops on a grid in name order, every other cell at
# the mean of the placed cells on its nets, a few times over
proc place_by_nets {cells box {grid 1}} {
    lassign $box x0 y0 x1 y1
    set state {}
    set logic {}
    foreach inst $cells {
        if {$grid && [$inst findITerm CLK] ne "NULL"} {
            lappend state $inst
        } else {
            lappend logic $inst
        }
    }
    set by_name [dict create]
    foreach inst $state {
        dict set by_name [$inst getName] $inst
    }
    set state [lmap name [lsort -dictionary [dict keys $by_name]] {dict get $by_name $name}]
    set columns 4
    set rows [expr {max(1, ([llength $state] + $columns - 1) / $columns)}]
    set pitch_x [expr {($x1 - $x0) / $columns}]
    set pitch_y [expr {($y1 - $y0) / $rows}]
    set index 0
    set placed [dict create]
    foreach inst $state {
        set x [expr {round($x0 + ($index % $columns) * $pitch_x)}]
        set y [expr {round($y0 + ($index / $columns) * $pitch_y)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
        incr index
    }
    set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    foreach inst $logic {
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
    for {set pass 0} {$pass < 8} {incr pass} {
        foreach inst $logic {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} {
                    continue
                }
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {$peer eq $inst || ([$peer getPlacementStatus] ne "LOCKED" && ![dict exists $placed [$peer getName]])} {
                        continue
                    }
                    set peer_box [$peer getBBox]
                    incr sum_x [expr {([$peer_box xMin] + [$peer_box xMax]) / 2}]
                    incr sum_y [expr {([$peer_box yMin] + [$peer_box yMax]) / 2}]
                    incr count
                }
            }
            if {$count} {
                set x [expr {min(max($sum_x / $count, $x0), $x1)}]
                set y [expr {min(max($sum_y / $count, $y0), $y1)}]
                $inst setLocation $x $y
            }
        }
    }
}

# Added cells of no region (beside expand and the command crossing) follow
# their connections; with both regions on a grid no global placement has
# moved them yet.
set loose [lmap inst $added_cells {if {[$inst getPlacementStatus] in {NONE UNPLACED}} {set inst} else continue}]
if {[llength $loose]} {
    if {[catch {global_placement -skip_io -density $::env(ECO_PLACE_DENSITY)} message]} {
        set core [$block getCoreArea]
        place_by_nets $loose [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] 0
        puts "eco: [llength $loose] cells of no region placed by their nets ($message)"
    } else {
        puts "eco: [llength $loose] cells of no region placed by the global placer"
    }
}
foreach inst $added_cells {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
set blockage [odb::dbBlockage_create $block $kept_x0 $kept_y0 $kept_x1 $kept_y1]
$blockage setSoft
$blockage setMaxDensity $kept_density

# ----------------------------------------------------------------------------
# Clock hook-up
# ----------------------------------------------------------------------------

# Returns the clock port behind a net and whether a clock gate stands
# between, walking back through gates, buffers and inverters.
proc clock_root {net} {
    set gated 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gated]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    return {"" 0}
}

proc net_location {net} {
    set driver [net_driver $net]
    if {$driver ne ""} {
        return [location [$driver getInst]]
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    list [$box xCenter] [$box yCenter]
}

proc nearest {candidates x y} {
    set best ""
    set best_distance inf
    foreach candidate $candidates {
        lassign $candidate item cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $item
            set best_distance $distance
        }
    }
    return $best
}

# Leaf nets below a frozen gate's output, through the tree's buffers
proc gate_leaves {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set flops 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[is_register $inst]} {
                set flops 1
            }
        }
        if {$flops} {
            lappend found [list $net {*}[net_location $net]]
        }
    }
    return $found
}

# Groups the sinks by location, 16 at most, and drives each group from
# source through a clock buffer at its centre. Returns the buffers.
set leaf_size   16
set leaf_buffer [$db findMaster $::env(CTS_BUF_LIST)]
set clock_buffers 0
proc buffer_sinks {sinks source_of} {
    set band [expr {10 * $::dbu}]
    set sinks [lmap sink $sinks {list {*}$sink [expr {[lindex $sink 2] / $band}]}]
    set sinks [lsort -integer -index 3 [lsort -integer -index 1 $sinks]]
    set buffers {}
    for {set first 0} {$first < [llength $sinks]} {incr first $::leaf_size} {
        set group [lrange $sinks $first [expr {$first + $::leaf_size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            incr sum_x [lindex $sink 1]
            incr sum_y [lindex $sink 2]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        set buffer [odb::dbInst_create $::block $::leaf_buffer "eco_clock_buffer_$::clock_buffers"]
        set net [odb::dbNet_create $::block "eco_clock_net_$::clock_buffers"]
        $net setSigType CLOCK
        set source [{*}$source_of $x $y]
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        # A buffer on a frozen tree net sits at that net's driver, so that
        # the frozen sinks see one more pin and no new wire. Hung at its
        # sinks, its wire delayed a branch of register-file read paths by
        # 47 ps (run eco-9).
        if {[dict exists $::nets_before [$source getName]]} {
            lassign [net_location $source] x y
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        incr ::clock_buffers
    }
    return $buffers
}

# The ECO's own constraints, which name the added cmd_stage flops, are
# read here for the clock branches and the repair. scan_en stays free as in
# the flow's other repairs.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Clock arrivals of the frozen registers before the branches, at SS and FF
estimate_parasitics -placement
set frozen_clock_pins [dict create]
foreach inst $locked {
    if {[is_register $inst]} {
        set pin [get_pins "[$inst getName]/CLK"]
        dict set frozen_clock_pins [$inst getName] [list $pin [get_property $pin arrival_max_rise] \
            [get_property $pin arrival_min_rise]]
    }
}

set gated_nets {}
set port_sinks [dict create]
foreach clock $clock_pins {
    lassign $clock inst pin kind target
    lassign [location $inst] x y
    switch $kind {
        port {
            dict lappend port_sinks $target [list [$inst findITerm $pin] $x $y]
            continue
        }
        tree {
            set net [nearest [gate_leaves [$block findNet $target]] $x $y]
        }
        net {
            set net [$block findNet $target]
            $net setSigType CLOCK
            if {$net ni $gated_nets} {
                lappend gated_nets $net
            }
        }
    }
    [$inst findITerm $pin] connect $net
}

# A gate of more than 16 flops drives them through buffers placed among
# them. Such a gate is upsized, since ICGx1 gave its four buffers a 300 ps
# slew.
set strong_gate [$db findMaster ICGx3_ASAP7_75t_L]
set buffered_gates {}
foreach net $gated_nets {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list $iterm {*}[location [$iterm getInst]]]
        }
    }
    if {[llength $sinks] > $leaf_size} {
        lappend added_cells {*}[buffer_sinks $sinks [list apply {{net x y} {set net}} $net]]
        set gate [[net_driver $net] getInst]
        $gate swapMaster $strong_gate
        lappend buffered_gates $gate
    }
}

# The added flops and gates of each unit hang on a branch of their own. Its
# root buffer sits at the driver of a frozen tree net ECO_CLOCK_TAP_LEVEL
# buffers below the port, which gains one pin and no wire, so that no
# frozen sink moves. A chain of buffers between the root and the branch's
# trunk then brings the added flops to the mean clock arrival of the frozen
# registers that launch into and capture from the added logic. Hung on
# leaf-level taps, the added loads had delayed a register-file read path by
# about 40 ps (run eco-9). The root is the smallest buffer, so that the tap
# net's load grows by about half a femtofarad.
proc tree_nets {port} {
    set levels [dict create]
    set queue [list [list [[$::block findBTerm $port] getNet] 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net level
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} {
            continue
        }
        dict set levels [$net getName] $level
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [dict exists $::cells_before [$inst getName]]
                    && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
            }
        }
    }
    return $levels
}

proc add_clock_buffer {name input output x y {master ""}} {
    if {$master eq ""} {
        set master $::leaf_buffer
    }
    set buffer [odb::dbInst_create $::block $master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::added_cells $buffer
    return $buffer
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / max(1, [llength $pins])}
}

set branches [dict create]
dict for {port sinks} $port_sinks {
    foreach sink $sinks {
        set unit [lindex [split [[[lindex $sink 0] getInst] getName] .] 0]
        dict lappend branches "$port $unit" $sink
    }
}

dict for {key sinks} $branches {
    lassign $key port unit
    # A tap drives tree cells only. A shallow tree, such as ring_clk's,
    # gives its tap from a level nearer the port.
    set levels [tree_nets $port]
    set candidates {}
    for {set level $::env(ECO_CLOCK_TAP_LEVEL)} {$level > 0 && ![llength $candidates]} {incr level -1} {
        dict for {name net_level} $levels {
            set net [$block findNet $name]
            if {$net_level != $level} {
                continue
            }
            set leaf 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                    set leaf 1
                }
            }
            if {!$leaf} {
                lappend candidates [list $net {*}[net_location $net]]
            }
        }
    }
    if {![llength $candidates]} {
        error "eco: no clock net of $port drives tree buffers alone"
    }
    set branch_level [expr {$level + 1}]

    # Trunk at the centre of the sinks, root at the tap's driver
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
    }
    set trunk_x [expr {$sum_x / [llength $sinks]}]
    set trunk_y [expr {$sum_y / [llength $sinks]}]
    set tap [nearest $candidates $trunk_x $trunk_y]
    lassign [net_location $tap] root_x root_y
    set label "eco_clock_${port}_[string map {u_ {}} $unit]"
    # Nets and cells take different names, since the netlist writer gives
    # both to one namespace.
    set root_net [odb::dbNet_create $block "${label}_root_net"]
    $root_net setSigType CLOCK
    set trunk [odb::dbNet_create $block "${label}_trunk_net"]
    $trunk setSigType CLOCK
    add_clock_buffer "${label}_root" $tap $root_net $root_x $root_y [$db findMaster $::env(ECO_CLOCK_ROOT)]
    # The first chain buffer sits beside the root, so that the small root
    # drives no long wire.
    set chain [list [add_clock_buffer "${label}_chain_0" $root_net $trunk $root_x $root_y]]

    # Leaf buffers of 16 sinks on the trunk. Gates with buffered outputs
    # go on the trunk directly.
    set leaves {}
    foreach sink $sinks {
        set inst [[lindex $sink 0] getInst]
        if {$inst in $buffered_gates} {
            [lindex $sink 0] connect $trunk
        } else {
            lappend leaves $sink
        }
    }
    if {[llength $leaves]} {
        lappend added_cells {*}[buffer_sinks $leaves [list apply {{net x y} {set net}} $trunk]]
    }

    # Frozen registers on either side of the unit's added flops, found
    # through the logic between
    set branch_flops {}
    foreach sink $sinks {
        set inst [[lindex $sink 0] getInst]
        if {[is_register $inst]} {
            lappend branch_flops $inst
        } else {
            foreach leaf [gate_leaves [[$inst findITerm GCLK] getNet]] {
                foreach iterm [[lindex $leaf 0] getITerms] {
                    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
                        lappend branch_flops [$iterm getInst]
                    }
                }
            }
        }
    }
    set clock_pins_added {}
    set inputs {}
    set outputs {}
    foreach inst $branch_flops {
        lappend clock_pins_added [get_pins "[$inst getName]/CLK"]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend outputs [$iterm getNet]
            } elseif {[[$iterm getMTerm] getName] eq "D"} {
                lappend inputs [$iterm getNet]
            }
        }
    }
    set partners [dict create]
    foreach {direction queue} [list back $inputs forward $outputs] {
        set visited [dict create]
        while {[llength $queue]} {
            set net [lindex $queue end]
            set queue [lrange $queue 0 end-1]
            if {[dict exists $visited [$net getName]] || [$net getSigType] eq "CLOCK"} {
                continue
            }
            dict set visited [$net getName] 1
            if {$direction eq "back"} {
                set source [net_driver $net]
                set cells [expr {$source eq "" ? {} : [list [$source getInst]]}]
            } else {
                set cells [lmap iterm [$net getITerms] {
                    if {[$iterm isInputSignal]} {$iterm getInst} else continue
                }]
            }
            foreach inst $cells {
                if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
                    if {[dict exists $cells_before [$inst getName]] && [is_register $inst]} {
                        dict set partners [$inst getName] [get_pins "[$inst getName]/CLK"]
                    }
                    continue
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                        continue
                    }
                    if {($direction eq "back" && [$iterm isInputSignal])
                            || ($direction eq "forward" && [$iterm isOutputSignal])} {
                        lappend queue [$iterm getNet]
                    }
                }
            }
        }
    }
    if {![dict size $partners]} {
        error "eco: the added flops of $unit meet no frozen register"
    }
    estimate_parasitics -placement
    set target [mean_arrival [dict values $partners]]

    # One more chain buffer at a time, until the added flops are no longer
    # early, keeping the length closest to the target
    set arrival [mean_arrival $clock_pins_added]
    set best_error [expr {abs($arrival - $target)}]
    while {$arrival < $target && [llength $chain] < $::env(ECO_CLOCK_CHAIN_MAX)} {
        set first [lindex $chain 0]
        set net [odb::dbNet_create $block "${label}_chain_net_[llength $chain]"]
        $net setSigType CLOCK
        [$first findITerm A] disconnect
        [$first findITerm A] connect $net
        set stages [expr {[llength $chain] + 1}]
        set x [expr {$root_x + ($trunk_x - $root_x) / $stages}]
        set y [expr {$root_y + ($trunk_y - $root_y) / $stages}]
        set buffer [add_clock_buffer "${label}_chain_[llength $chain]" $root_net $net $x $y]
        set chain [linsert $chain 0 $buffer]
        estimate_parasitics -placement
        set previous $arrival
        set arrival [mean_arrival $clock_pins_added]
        if {abs($arrival - $target) > $best_error} {
            # the last buffer overshot, so it goes again
            [$first findITerm A] disconnect
            [$first findITerm A] connect $root_net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            set added_cells [lsearch -all -inline -not -exact $added_cells $buffer]
            set chain [lrange $chain 1 end]
            set arrival $previous
            break
        }
        set best_error [expr {abs($arrival - $target)}]
    }
    estimate_parasitics -placement
    set arrival [mean_arrival $clock_pins_added]
    puts [format "eco: clock branch %s on %s (level %d), %d sinks, %d chain buffers, added flops %.1f ps against %d frozen partners %.1f ps" \
        $label [$tap getName] $branch_level [llength $sinks] [llength $chain] $arrival [dict size $partners] $target]
}

puts "eco: [llength $clock_pins] clock pins joined, [llength $gated_nets] gated nets, $clock_buffers clock buffers"

# Shift of the frozen registers' clock arrivals
estimate_parasitics -placement
set moved {0 0}
set worst {0.0 0.0}
dict for {name entry} $frozen_clock_pins {
    lassign $entry pin slow fast
    foreach index {0 1} before [list $slow $fast] after [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] {
        set shift [expr {abs($after - $before)}]
        lset worst $index [expr {max([lindex $worst $index], $shift)}]
        if {$shift > 1.0} {
            lset moved $index [expr {[lindex $moved $index] + 1}]
        }
    }
}
puts [format "eco: frozen clock arrivals of %d registers, placement parasitics: SS %d over 1 ps (worst %.2f ps), FF %d over 1 ps (worst %.2f ps)" \
    [dict size $frozen_clock_pins] [lindex $moved 0] [lindex $worst 0] [lindex $moved 1] [lindex $worst 1]]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The added flops and gates take scan_en from a buffer of their own on the
# nearest net of the frozen scan_en tree, and repair builds the rest of
# their tree. Joined to the port net, they would have the frozen tree
# rebuilt.
set scan_enable_nets {}
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend scan_enable_nets [list $net {*}[net_location $net]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
}

set sum_x 0
set sum_y 0
set scan_pins {}
foreach inst $added_cells {
    set iterm [$inst findITerm SE]
    if {$iterm ne "NULL"} {
        lappend scan_pins $iterm
        lassign [location $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
}
set x [expr {$sum_x / [llength $scan_pins]}]
set y [expr {$sum_y / [llength $scan_pins]}]
set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_BUFFER)] eco_scan_enable_buffer]
set net [odb::dbNet_create $block eco_scan_enable]
[$buffer findITerm A] connect [nearest $scan_enable_nets $x $y]
[$buffer findITerm Y] connect $net
foreach iterm $scan_pins {
    $iterm disconnect
    $iterm connect $net
}
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
lappend added_cells $buffer
puts "eco: [llength $scan_pins] scan enable pins on [[[$buffer findITerm A] getNet] getName] through eco_scan_enable_buffer"

# ----------------------------------------------------------------------------
# Added loads on frozen nets
# ----------------------------------------------------------------------------

# A frozen net drives its added loads through a buffer of its own, placed
# at the net's driver, so that the frozen net keeps its load and wire and
# the repair can size and buffer the branch. Without it the slot decodes
# fanned out to over 100 added gates with a 1.6 ns slew (run eco-6), and a
# few loads hung on the frozen register-file address path cost it 200 ps
# (run eco-9). The buffer is the smallest and keeps its size through the
# repair: upsized to BUFx6f, one of them slowed a frozen register-file
# address path by 5.5 ps (run eco-10a).
set fanout_buffer [$db findMaster $::env(ECO_BUFFER)]
set isolation_master [$db findMaster $::env(ECO_ISOLATION_BUFFER)]
set isolation_buffers {}
set isolated 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || ![dict exists $nets_before [$net getName]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $cells_before [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} {
        continue
    }
    set buffer [odb::dbInst_create $block $isolation_master "eco_fanout_buffer_$isolated"]
    set branch [odb::dbNet_create $block "eco_fanout_net_$isolated"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $branch
    }
    $buffer setLocation {*}[net_location $net]
    $buffer setPlacementStatus PLACED
    lappend added_cells $buffer
    lappend isolation_buffers $buffer
    incr isolated
}
puts "eco: $isolated frozen nets drive their added loads through a buffer"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The added flops go to the tails of the chains of their domain, between
# the last frozen flop and the scan-out gate, so that no frozen flop takes
# its scan input from an added one. Stitched after the nearest frozen flop
# instead, added flops on their own clock branches drove the scan inputs of
# frozen flops behind later gated clocks, and hold missed by 52.7 ps at FF
# after extraction (run eco-10d), where the repair at global route had not
# seen it. The flops of a domain are cut into one group per chain, in order
# of distance from the die's origin, and each group takes the nearest free
# tail. Within a group the gated flops come first and each flop then takes
# the nearest one left, so that a scan input rarely sits on a clock later
# than its driver's.
proc chain_tail {gate} {
    set net [[$gate findITerm A] getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return $inst
        }
        if {![regexp {^(BUF|HB)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set tails [dict create]
foreach inst [$block getInsts] {
    if {![string match scan_out_gate_* [$inst getName]]} {
        continue
    }
    set tail [chain_tail $inst]
    if {$tail eq ""} {
        error "eco: no chain tail before [$inst getName]"
    }
    set domain [lindex [clock_root [[$tail findITerm CLK] getNet]] 0]
    dict lappend tails $domain [list $tail {*}[location $tail]]
}

set domain_flops [dict create]
foreach inst $added_flops {
    lassign [clock_root [[$inst findITerm CLK] getNet]] domain gated
    lassign [location $inst] x y
    dict lappend domain_flops $domain [list $inst $x $y $gated]
}

set assigned [dict create]
dict for {domain flops} $domain_flops {
    if {![dict exists $tails $domain]} {
        error "eco: no scan chain on $domain"
    }
    set open_tails [dict get $tails $domain]
    set flops [lsort -integer -index 0 [lmap entry $flops {list [expr {[lindex $entry 1] + [lindex $entry 2]}] {*}$entry}]]
    set flops [lmap entry $flops {lrange $entry 1 end}]
    set groups [llength $open_tails]
    set group_size [expr {([llength $flops] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $flops]} {incr first $group_size} {
        set group [lrange $flops $first [expr {$first + $group_size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach entry $group {
            incr sum_x [lindex $entry 1]
            incr sum_y [lindex $entry 2]
        }
        set tail [nearest $open_tails [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        set open_tails [lmap entry $open_tails {if {[lindex $entry 0] eq $tail} continue; set entry}]
        lassign [location $tail] x y
        set order {}
        foreach kind {1 0} {
            set left [lmap entry $group {if {[lindex $entry 3] != $kind} continue; set entry}]
            while {[llength $left]} {
                set next [nearest [lmap entry $left {lrange $entry 0 2}] $x $y]
                lappend order $next
                set left [lmap entry $left {if {[lindex $entry 0] eq $next} continue; set entry}]
                lassign [location $next] x y
            }
        }
        dict set assigned [$tail getName] $order
    }
}

# Returns the scan input that follows a flop, through the buffers on its
# output.
proc scan_successor {flop} {
    set queue [list [[$flop findITerm QN] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_gate_* [$inst getName]]} {
                return $iterm
            }
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

set scan_buffers 0
dict for {name flops} $assigned {
    set successor [scan_successor [$block findInst $name]]
    if {$successor eq ""} {
        error "eco: no scan successor of $name"
    }
    set net [$successor getNet]
    $successor disconnect

    # A scan input on a net with frozen loads could not get a hold buffer,
    # so the added flops enter the chain through a buffer of their own,
    # placed at the net's driver so that the frozen net keeps its wire.
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $cells_before [[$iterm getInst] getName]]} {
            set buffer [odb::dbInst_create $block $fanout_buffer "eco_scan_buffer_$scan_buffers"]
            set entry [odb::dbNet_create $block "eco_scan_net_$scan_buffers"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $entry
            $buffer setLocation {*}[net_location $net]
            $buffer setPlacementStatus PLACED
            lappend added_cells $buffer
            incr scan_buffers
            set net $entry
            break
        }
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }
    $successor connect $net
}
puts "eco: [llength $added_flops] flops stitched at the tails of [dict size $assigned] chains, $scan_buffers scan entry buffers"

# ----------------------------------------------------------------------------
# Fan-out trees
# ----------------------------------------------------------------------------

# A net of the added logic with more than 16 loads drives them through a
# tree of buffers, one at the centre of each compact group of loads. Left
# to repair_design, the set and clear decode of the valid bits got chains of
# 8 and 11 buffers, about 350 ps of the 1176 ps period.
set tree_size    16
set tree_nets    0
set tree_buffers 0

# Splits the loads at the median of their longer side until each group
# holds at most size, with as few groups as that allows.
proc group_loads {loads size} {
    set count [llength $loads]
    if {$count <= $size} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set loads  [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set groups [expr {($count + $size - 1) / $size}]
    set first  [expr {$count * (($groups + 1) / 2) / $groups}]
    concat [group_loads [lrange $loads 0 [expr {$first - 1}]] $size] \
        [group_loads [lrange $loads $first end] $size]
}

foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [dict exists $nets_before [$net getName]]
            || [llength [$net getBTerms]] || [net_driver $net] eq ""
            || [string match ICG* [[[[net_driver $net] getInst] getMaster] getName]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[location [$iterm getInst]]]
        }
    }
    if {[llength $loads] <= $tree_size} {
        continue
    }
    incr tree_nets
    while {[llength $loads] > $tree_size} {
        set level {}
        foreach group [group_loads $loads $tree_size] {
            set sum_x 0
            set sum_y 0
            foreach load $group {
                incr sum_x [lindex $load 1]
                incr sum_y [lindex $load 2]
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            set buffer [odb::dbInst_create $block $fanout_buffer "eco_fanout_tree_buffer_$tree_buffers"]
            set branch [odb::dbNet_create $block "eco_fanout_tree_net_$tree_buffers"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $branch
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend added_cells $buffer
            lappend level [list [$buffer findITerm A] $x $y]
            incr tree_buffers
        }
        set loads $level
    }
}
puts "eco: $tree_nets nets of the added logic buffered as trees, $tree_buffers buffers"

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_connect
if {$routed} {
    global_route -end_incremental
    clear_changed_wires
} else {
    global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
}
write_db $::env(RESULTS_DIR)/5_1_eco_place.odb

# The repair runs in a session of its own on the placed and globally
# routed database, with the frozen state below. In this session the timer kept no arcs into the
# frozen pins that the edits moved to new nets: it found no path at all to
# the scan inputs of frozen flops behind added flops, which extraction put
# 52.7 ps below zero (run eco-10d), and its setup figures left out the
# send-all splice.
set file [open $::env(RESULTS_DIR)/5_1_eco_state.tcl w]
puts $file [list set cells_before $cells_before]
puts $file [list set nets_before $nets_before]
puts $file [list set locked_names [lmap inst $locked {$inst getName}]]
puts $file [list set isolation_names [lmap inst $isolation_buffers {$inst getName}]]
puts $file [list set endpoint_names [lmap inst $endpoint_cells {$inst getName}]]
puts $file [list set tiles_of $tiles_of]
puts $file [list set density_limit $density_limit]
puts $file [list set size $size]
close $file
puts "eco: wrote 5_1_eco_place.odb"
