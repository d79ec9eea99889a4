# ----------------------------------------------------------------------------
# repair.tcl : timing ECO on the routed database, one round
# ----------------------------------------------------------------------------

# Run through ORFS's run target by make repair. Reads REPAIR_INPUT (the
# routed and filled database) and writes REPAIR_OUTPUT, globally routed and
# without signal wires, which flow/repair_route.tcl routes. The round extracts
# the routed wires, puts a buffer between each output port and the logic
# where placement's port buffers were bypassed (the scan outputs, stitched
# after them), repairs slew and capacitance, then setup and hold at both
# corners, places only new and resized cells and routes them globally. The
# first full sign-off run (signoff-1) found 68 pins over the slew limit, 16 scan outputs without a buffer, setup at
# -58 ps over 155 endpoints at SS and hold at -2.3 ps on two scan inputs,
# where global route had read setup +0.03 ps and hold +10.0 ps.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPAIR_INPUT) $::env(REPAIR_INPUT_SDC)

set block [ord::get_db_block]

# Constraints as the tree was built, with scan_en free as in the flow's
# other repairs, so that the shift paths keep their hold repair.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

set_dont_use $::env(DONT_USE_CELLS)
# The scan flops are kept from synthesis by DONT_USE_CELLS. Their larger
# drives are freed here, so that a flop with a long load can be upsized.
foreach master {SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L} {
    unset_dont_use [get_lib_cells */$master]
}

define_process_corner -ext_model_index 0 X
proc extract_routed {stem} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$stem.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/$stem.spef
    }
}

proc report_round {label} {
    foreach corner {slow fast} {
        puts [format "repair: %-6s %-4s setup %8.2f ps  hold %8.2f ps  tns %10.2f ps" $label $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min] \
            [sta::total_negative_slack -corner $corner -max]]
    }
}

extract_routed 5_repair_before
report_round before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers

set before_insts [dict create]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Output ports whose net has logic on it, or a driver other than a buffer,
# get a buffer of their own beside the pin.
set port_buffer BUFx4_ASAP7_75t_L
set port_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set net [$bterm getNet]
    set loads 0
    set driver_buffer 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver_buffer [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]
        } else {
            incr loads
        }
    }
    if {$driver_buffer && $loads == 0} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
        -load_pins [get_ports [$bterm getName]] -location [list $x $y] \
        -buffer_name "port_buffer_$port_count" -net_name "port_net_$port_count"
    incr port_count
}
puts "repair: $port_count output ports buffered"

repair_design -slew_margin 10 -cap_margin 10 -verbose
set ::env(SETUP_SLACK_MARGIN) 5
repair_timing_helper -setup
repair_timing_helper -hold

# Only new and resized cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental

# The detailed router, run on the database with the untouched nets' wires
# kept and those of the 2,402 changed nets removed, reported 6,703 broken
# nets (checkConnectivity) and crashed (run repair-1). So every signal wire
# is removed here, and flow/repair_route.tcl routes all nets again along
# the incremental global route's guides, in a session of its own.
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    odb::dbWire_destroy [$net getWire]
    incr cleared
}
puts "repair: wires of $cleared nets removed"

write_db $::env(RESULTS_DIR)/$::env(REPAIR_OUTPUT)
puts "repair: wrote $::env(REPAIR_OUTPUT)"
