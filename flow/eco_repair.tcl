# ----------------------------------------------------------------------------
# eco_repair.tcl : repair and global route of the late change
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_eco_place.odb 1_synth.sdc
source [file join [file dirname [info script]] eco_procs.tcl]
if {![grt::have_routes]} {
    error "eco_repair: 5_1_eco_place.odb has no global route"
}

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

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

source $::env(RESULTS_DIR)/5_1_eco_state.tcl
set locked [lmap name $locked_names {$block findInst $name}]
set isolation_buffers [lmap name $isolation_names {$block findInst $name}]
set endpoint_cells [lmap name $endpoint_names {$block findInst $name}]

set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair of the added logic
# ----------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
global_route -start_incremental
estimate_parasitics -global_routing
report_round unrepaired
report_endpoints unrepaired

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
foreach inst $isolation_buffers {
    $inst setDoNotTouch 1
}
puts "eco: $held_nets frozen nets held, $free_nets nets free, [llength $free_cells] frozen cells on free nets"

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
# Pin swaps, clones and buffer removal would rewire held nets, which the
# database refuses (ODB-0372), so only sizing and buffering are used.
set repair_args {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose}
# The setup margin is the most that global-route parasitics read better
# than the flow's extraction on an added endpoint within 100 ps of failing,
# 18.8 ps on eco-10d (u_dedupe.u_rebind._2733_/D).
repair_timing -setup -setup_margin 19 -repair_tns 100 {*}$repair_args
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

# Density of the tiles that the groups took, frozen and added cells together
set region_tiles [dict create]
dict for {group entries} $tiles_of {
    foreach entry $entries {
        dict set region_tiles [lindex $entry 0] 1
    }
}
set rows_area [dict create]
set cells_area [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {[$box yMin] / $size}]
    for {set x [expr {[$box xMin] / $size}]} {$x * $size < [$box xMax]} {incr x} {
        if {[dict exists $region_tiles "$x $y"]} {
            set left  [expr {max([$box xMin], $x * $size)}]
            set right [expr {min([$box xMax], ($x + 1) * $size)}]
            dict incr rows_area "$x $y" [expr {($right - $left) * ([$box yMax] - [$box yMin])}]
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    lassign [location $inst] x y
    set tile "[expr {$x / $size}] [expr {$y / $size}]"
    if {[dict exists $region_tiles $tile]} {
        dict incr cells_area $tile [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
}
set region_rows 0.0
set region_cells 0.0
set densest 0.0
set over 0
dict for {tile area} $rows_area {
    set cells [expr {[dict exists $cells_area $tile] ? [dict get $cells_area $tile] : 0}]
    set region_rows [expr {$region_rows + $area}]
    set region_cells [expr {$region_cells + $cells}]
    set densest [expr {max($densest, double($cells) / $area)}]
    incr over [expr {double($cells) / $area > $density_limit}]
}
puts [format "eco: region of %d tiles, %.1f um2 of rows, density %.3f, densest tile %.3f, %d tiles above the limit %.3f" \
    [dict size $rows_area] [expr {$region_rows / $dbu / $dbu}] [expr {$region_cells / $region_rows}] $densest $over $density_limit]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_connect
global_route -end_incremental
clear_changed_wires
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

set file [open $::env(RESULTS_DIR)/eco_endpoints.txt w]
foreach pin $endpoint_pins {
    puts $file [get_full_name $pin]
}
close $file

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
write_sdc -no_timestamp $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
puts "eco: wrote $::env(ECO_OUTPUT)"

