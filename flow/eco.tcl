# ----------------------------------------------------------------------------
# eco.tcl : late change moved into the frozen database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 1_synth.sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc report_round {label} {
    foreach corner {slow fast} {
        puts [format "eco: %-9s %-4s setup %8.2f ps  hold %8.2f ps  tns %10.2f ps" $label $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min] \
            [sta::total_negative_slack -corner $corner -max]]
    }
}

# Worst setup and hold slack over the scan, data and enable inputs of the
# added flops and gates and the changed registers, and the count of those
# below zero
proc report_endpoints {label} {
    set setup inf
    set hold inf
    set setup_count 0
    set hold_count 0
    foreach inst $::endpoint_cells {
        foreach pin {D SI ENA} {
            if {[$inst findITerm $pin] eq "NULL"} {
                continue
            }
            set sta_pin [get_pins "[$inst getName]/$pin"]
            set slack [get_property $sta_pin slack_max]
            if {$slack ne "INF"} {
                set setup [expr {min($setup, $slack)}]
                incr setup_count [expr {$slack < 0}]
            }
            set slack [get_property $sta_pin slack_min]
            if {$slack ne "INF"} {
                set hold [expr {min($hold, $slack)}]
                incr hold_count [expr {$slack < 0}]
            }
        }
    }
    puts [format "eco: %-9s added logic setup %8.2f ps (%d failing)  hold %8.2f ps (%d failing)" \
        $label $setup $setup_count $hold $hold_count]
}

proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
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
# routed again. A start before global route is routed in full at the end.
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
            lappend changed_nets [$iterm getNet]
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
                # A buffer that also feeds a scan input would carry the new
                # value into the chain.
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            foreach load [[$out getNet] getITerms] {
                                if {[[$load getMTerm] getName] eq "SI"} {
                                    error "eco: splice of $name reaches a scan input through [$inst getName]"
                                }
                            }
                        }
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

# Frozen logic that drove only the old inputs of the changed registers
set removed 0
while {[llength $changed_nets]} {
    set net [lindex $changed_nets end]
    set changed_nets [lrange $changed_nets 0 end-1]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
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
                lappend changed_nets [$iterm getNet]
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
# macros, which the frozen cells already fill to about 40%. It holds the
# valid bits and their logic, grown south by ECO_REGION_DEPTH. The rebind
# mask arrays, whose writes and reads start at flops, go to the free rows
# east of the shadow macros, so that the band stays routable.
set kept {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && [$blockage getMaxDensity] < 100} {
        lappend kept $blockage
    }
}
if {[llength $kept] != 1} {
    error "eco: [llength $kept] partial blockages found, expected the kept area alone"
}

# The blockage kept the area free for this change. Left in place, it would
# hold the added cells to its 20% as well, so it is lifted for the global
# placement and put back as it was afterwards.
set blockage [lindex $kept 0]
set box [$blockage getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] kept_x0 kept_y0 kept_x1 kept_y1
set kept_density [$blockage getMaxDensity]
odb::dbBlockage_destroy $blockage

set shadow_east 0
set shadow_south [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *shadow* [$inst getName]]} {
        set box [$inst getBBox]
        set shadow_east  [expr {max($shadow_east, [$box xMax])}]
        set shadow_south [expr {min($shadow_south, [$box yMin])}]
    }
}
set halo [expr {round(5.0 * $dbu)}]
set core [$block getCoreArea]
set regions [dict create \
    eco_kept_area [list $kept_x0 [expr {$kept_y0 - round($::env(ECO_REGION_DEPTH) * $dbu)}] $kept_x1 $kept_y1] \
    eco_east_strip [list [expr {$shadow_east + $halo}] [expr {$shadow_south + $halo}] \
        [$core xMax] [$core yMax]]]

set members [dict create eco_kept_area {} eco_east_strip {}]
foreach inst $added_cells {
    set name [$inst getName]
    if {$::env(ECO_EAST_CELLS) ne "" && [regexp $::env(ECO_EAST_CELLS) $name]} {
        dict lappend members eco_east_strip $inst
    } elseif {[regexp {^(u_dedupe\.|eco_dedupe_)} $name]} {
        dict lappend members eco_kept_area $inst
    }
}

# Logic that reads mostly from the strip's cells (the read multiplexers of
# the arrays) joins them, until no further cell does.
set in_strip [dict create]
foreach inst [dict get $members eco_east_strip] {
    dict set in_strip [$inst getName] 1
}
set joined 1
while {$joined} {
    set joined 0
    foreach inst [dict get $members eco_kept_area] {
        if {[dict exists $in_strip [$inst getName]] || [$inst findITerm CLK] ne "NULL"} {
            continue
        }
        set inputs 0
        set from_strip 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            incr inputs
            set source [net_driver [$iterm getNet]]
            if {$source ne "" && [dict exists $in_strip [[$source getInst] getName]]} {
                incr from_strip
            }
        }
        if {$inputs && 2 * $from_strip >= $inputs} {
            dict set in_strip [$inst getName] 1
            incr joined
        }
    }
}
dict set members eco_kept_area [lmap inst [dict get $members eco_kept_area] {
    if {[dict exists $in_strip [$inst getName]]} continue else {set inst}
}]
dict set members eco_east_strip [lmap name [dict keys $in_strip] {$block findInst $name}]

# The strip is too narrow for the global placer, which counts it over
# 100% full, so its cells are placed here and legalized later. Flops and
# gates go on a grid in name order, lane by lane and entry by entry, so
# that each read multiplexer stays short. Every other cell moves to the
# mean of the placed cells on its nets, a few times over.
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

# The kept area goes through the global placer, with the strip's cells
# locked.
foreach name {eco_east_strip eco_kept_area} {
    set cells [dict get $members $name]
    puts "eco: [llength $cells] cells placed in region $name ([join [lmap v [dict get $regions $name] {format %.1f [expr {double($v) / $dbu}]}] { }])"
    if {![llength $cells]} {
        continue
    }
    if {$name eq "eco_east_strip"} {
        place_by_nets $cells [dict get $regions $name]
        foreach inst $cells {
            $inst setPlacementStatus LOCKED
        }
        continue
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[dict get $regions $name]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    # The placer packs the group where its nets pull it, and it can diverge
    # on a small group. ECO_KEPT_GRID spreads the group over the whole
    # region like the strip's instead.
    if {$::env(ECO_KEPT_GRID)} {
        set failed 1
        set message "ECO_KEPT_GRID set"
    } else {
        set failed [catch {global_placement -skip_io -density $::env(ECO_PLACE_DENSITY)} message]
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
    if {$failed} {
        puts "eco: region $name placed on a grid by its nets ($message)"
        place_by_nets $cells [dict get $regions $name]
    }
    foreach inst $cells {
        $inst setPlacementStatus LOCKED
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

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_location {net} {
    set driver [net_driver $net]
    if {$driver ne ""} {
        return [location [$driver getInst]]
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    list [$box xCenter] [$box yCenter]
}

# Each domain's taps are the nets one and two levels above the leaves that
# clock frozen flops without a gate. An added branch starts as many levels
# up as it has stages of its own, so that its flops are clocked with the
# frozen ones.
proc tree_parent {net} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        return $net
    }
    [[$driver getInst] findITerm A] getNet
}

set taps [dict create]
set seen [dict create]
foreach inst $locked {
    if {![is_register $inst]} {
        continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL" || [dict exists $seen [$leaf getName]]} {
        continue
    }
    dict set seen [$leaf getName] 1
    lassign [clock_root $leaf] port gated
    if {$port eq "" || $gated} {
        continue
    }
    set tap $leaf
    foreach level {1 2} {
        set tap [tree_parent $tap]
        if {![dict exists $seen "$level [$tap getName]"]} {
            dict set seen "$level [$tap getName]" 1
            dict lappend taps "$port $level" [list $tap {*}[net_location $tap]]
        }
    }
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

set gated_nets {}
set port_sinks [dict create]
foreach clock $clock_pins {
    lassign $clock inst pin kind target
    lassign [location $inst] x y
    switch $kind {
        port {
            if {![dict exists $taps "$target 2"]} {
                error "eco: no clock tap of $target"
            }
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

# Ungated flops hang in groups behind a buffer on the nearest tap one level
# up, gates of few flops behind a buffer two levels up, and gates with
# buffered outputs straight on a tap two levels up.
dict for {port sinks} $port_sinks {
    set groups [dict create]
    foreach sink $sinks {
        set inst [[lindex $sink 0] getInst]
        if {$inst in $buffered_gates} {
            lassign [lrange $sink 1 2] x y
            [lindex $sink 0] connect [nearest [dict get $taps "$port 2"] $x $y]
        } else {
            dict lappend groups [expr {[is_register $inst] ? 1 : 2}] $sink
        }
    }
    dict for {level group} $groups {
        lappend added_cells {*}[buffer_sinks $group [list apply {{key x y} {
            nearest [dict get $::taps $key] $x $y
        }} "$port $level"]]
    }
}
puts "eco: [llength $clock_pins] clock pins joined, [llength $gated_nets] gated nets, $clock_buffers clock buffers"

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
# (run eco-9).
set fanout_buffer [$db findMaster $::env(ECO_BUFFER)]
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
    set buffer [odb::dbInst_create $block $fanout_buffer "eco_fanout_buffer_$isolated"]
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
    incr isolated
}
puts "eco: $isolated frozen nets drive their added loads through a buffer"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each added flop joins the chain of the nearest frozen flop of its domain,
# right after it. The frozen flop's scan successor, found through the hold
# buffers on its output, moves behind the added flops. No frozen flop takes
# more than a few, so that the added length spreads over the chains.
set anchor_limit 4
set bucket [expr {20 * $dbu}]
set anchors [dict create]
foreach inst $locked {
    if {![string match SDFH* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] eq "NULL"} {
        continue
    }
    lassign [location $inst] x y
    set domain [lindex [clock_root [[$inst findITerm CLK] getNet]] 0]
    dict lappend anchors "$domain [expr {$x / $bucket}] [expr {$y / $bucket}]" [list $inst $x $y]
}

set assigned [dict create]
foreach inst $added_flops {
    lassign [location $inst] x y
    set domain [lindex [clock_root [[$inst findITerm CLK] getNet]] 0]
    set column [expr {$x / $bucket}]
    set row    [expr {$y / $bucket}]
    set best ""
    for {set reach 1} {$best eq "" && $reach < 40} {incr reach} {
        set candidates {}
        for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
            for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
                if {[dict exists $anchors "$domain $i $j"]} {
                    foreach candidate [dict get $anchors "$domain $i $j"] {
                        set name [[lindex $candidate 0] getName]
                        if {![dict exists $assigned $name] || [llength [dict get $assigned $name]] < $anchor_limit} {
                            lappend candidates $candidate
                        }
                    }
                }
            }
        }
        set best [nearest $candidates $x $y]
    }
    if {$best eq ""} {
        error "eco: no scan anchor of $domain near [$inst getName]"
    }
    dict lappend assigned [$best getName] $inst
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
    # so the added flops enter the chain through a buffer of their own.
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $cells_before [[$iterm getInst] getName]]} {
            set buffer [odb::dbInst_create $block $fanout_buffer "eco_scan_buffer_$scan_buffers"]
            set entry [odb::dbNet_create $block "eco_scan_net_$scan_buffers"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $entry
            $buffer setLocation {*}[location [lindex $flops 0]]
            $buffer setPlacementStatus PLACED
            lappend added_cells $buffer
            incr scan_buffers
            set net $entry
            break
        }
    }
    set order [lmap flop $flops {list $flop [lindex [location $flop] 0]}]
    foreach entry [lsort -integer -index 1 $order] {
        set flop [lindex $entry 0]
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }
    $successor connect $net
}
puts "eco: [llength $added_flops] flops stitched behind [dict size $assigned] frozen flops, $scan_buffers scan entry buffers"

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
write_db $::env(RESULTS_DIR)/5_1_eco_place.odb

# ----------------------------------------------------------------------------
# Repair of the added logic
# ----------------------------------------------------------------------------

# The ECO's own constraints are read only now, since they name the added
# cmd_stage flops. scan_en stays free as in the flow's other repairs.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_round placed
report_endpoints placed

set_dont_use $::env(DONT_USE_CELLS)
foreach master {SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L} {
    unset_dont_use [get_lib_cells */$master]
}

# Frozen nets are out of reach of the repair, unless the edits left only
# added cells on them. Frozen cells are too, apart from those on a net
# that the repair may buffer, since the resizer stops on a buffer in front
# of a load that it must not touch. Such frozen cells are listed.
set free_nets 0
set held_nets 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        continue
    }
    set frozen_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $cells_before [[$iterm getInst] getName]]} {
            set frozen_loads 1
            break
        }
    }
    if {[dict exists $nets_before $name] && $frozen_loads} {
        $net setDoNotTouch 1
        incr held_nets
    } else {
        incr free_nets
    }
}
set free_cells {}
foreach inst $locked {
    set free 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
            set free 1
        }
    }
    if {$free} {
        lappend free_cells $inst
    } else {
        $inst setDoNotTouch 1
    }
}
puts "eco: $held_nets frozen nets held, $free_nets nets free, [llength $free_cells] frozen cells on free nets"

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
# Pin swaps, clones and buffer removal would rewire held nets, which the
# database refuses (ODB-0372), so only sizing and buffering are used.
set repair_args {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose}
repair_timing -setup -repair_tns 100 {*}$repair_args
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$repair_args
report_round repaired
report_endpoints repaired

# A frozen cell keeps its place, so a resize that changes its width, which
# the legalizer could only mend by moving it, is taken back.
foreach inst $free_cells {
    set name [$inst getName]
    set before [lindex [dict get $cells_before $name] 0]
    set after [[$inst getMaster] getName]
    if {$before eq $after} {
        continue
    }
    set master [$db findMaster $before]
    if {[$master getWidth] != [[$inst getMaster] getWidth]} {
        $inst swapMaster $master
        puts "eco: kept frozen $name at $before, which repair had made $after"
    } else {
        puts "eco: resized frozen $name $before to $after"
    }
}

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_connect
if {$routed} {
    global_route -end_incremental

    # A net keeps its wires only when it has exactly its old pins and none
    # of its cells was moved or resized.
    set cleared 0
    set kept 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set name [$net getName]
        set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {$changed} {
                break
            }
            set inst [$iterm getInst]
            set changed [expr {[dict get $cells_before [$inst getName]] ne [cell_state $inst]}]
        }
        if {$changed} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        } else {
            incr kept
        }
    }
    puts "eco: wires of $cleared changed nets removed, $kept nets kept"
} else {
    global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
}
estimate_parasitics -global_routing
report_round routed
report_endpoints routed

# worst paths into the added logic
set endpoint_pins {}
foreach inst $endpoint_cells {
    foreach pin {D SI ENA} {
        if {[$inst findITerm $pin] ne "NULL"} {
            lappend endpoint_pins [get_pins "[$inst getName]/$pin"]
        }
    }
}
report_checks -path_delay max -corner slow -to $endpoint_pins -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -to $endpoint_pins -fields {slew cap fanout} -digits 1

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
write_sdc -no_timestamp $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
puts "eco: wrote $::env(ECO_OUTPUT)"
