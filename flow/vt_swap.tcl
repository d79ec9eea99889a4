# ----------------------------------------------------------------------------
# vt_swap.tcl : last timing misses of the routed database, by threshold swaps
# ----------------------------------------------------------------------------

# A threshold swap changes a cell's master for its twin of another threshold
# (LVT and SLVT), which has the same outline and pins, so the routed wires
# stay as they are and the extraction still holds. The stage takes the
# routed and filled database and the SPEF of flow/repair_route.tcl, and
# swaps cells until setup at SS and hold at FF and SS meet their margins or
# no swap helps:
#
# - a setup miss: an LVT gate on the path becomes SLVT;
# - a hold miss: an SLVT gate on the path becomes LVT, or the clock gate or
#   buffer that clocks the capturing register becomes SLVT, so that it
#   captures earlier. A clock cell that also clocks a port register is
#   swapped only if its arrival moves by at most 10 ps, since the port
#   budgets count from the mean arrival.
#
# A swap is kept only if the endpoint's slack rose and no worst slack of the
# block (setup at SS and FF, hold at SS and FF) fell below its margin or, if
# it was below already, fell further. No RVT cell is used: the flow reads
# RVT Liberty for the port driver only, and has no RVT layout.
#
# VTSWAP_INPUT, VTSWAP_INPUT_SDC, VTSWAP_SPEF and VTSWAP_OUTPUT name the
# files in the results folder; VTSWAP_SETUP_MARGIN and VTSWAP_HOLD_MARGIN
# are in ps; VTSWAP_LIMIT bounds the swaps.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VTSWAP_INPUT) $::env(VTSWAP_INPUT_SDC)
set block [ord::get_db_block]

# Func mode as the sign-off command times it, with scan_en and test_mode
# held at 0. The flow's other repairs free scan_en; here that timed the
# scan_en port into every flop's SE pin, a path that neither mode has, which
# read -5.84 ps of hold at FF where the command read -1.41, and would have
# let swaps make other hold paths worse down to that figure. The scan
# inputs' checks are timed in func mode as well.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(VTSWAP_SPEF)
}

set setup_margin $::env(VTSWAP_SETUP_MARGIN)
set hold_margin  $::env(VTSWAP_HOLD_MARGIN)
set swap_limit   $::env(VTSWAP_LIMIT)

# A clock cell of port registers may move them by this much (ps at SS). The
# port registers lay within -37.7 to +27.2 ps of the mean at SS in run
# signoff-8, 21 ps inside the 58.8 ps window. The one such miss there
# (scan_in[1] into u_miss_tracker.fill_buffer[229] SI, -0.43 ps at FF by
# the sign-off command, -5.84 ps by the flow's input delay) gains 3.6 ps at
# FF from its clock gate in SLVT, which moves its 16 registers 9.3 ps
# earlier at SS. make check-clocks judges the window after the stage.
# (Figures of signoff-8's database, which had no SRAM lead step.)
set port_clock_limit 10.0

source [file join [file dirname [file normalize [info script]]] port_registers.tcl]

# ----------------------------------------------------------------------------
# Slacks
# ----------------------------------------------------------------------------

proc block_slacks {} {
    dict create \
        setup_slow [sta::worst_slack -corner slow -max] \
        setup_fast [sta::worst_slack -corner fast -max] \
        hold_slow  [sta::worst_slack -corner slow -min] \
        hold_fast  [sta::worst_slack -corner fast -min] \
        tns_setup_slow [sta::total_negative_slack -corner slow -max] \
        tns_hold_slow  [sta::total_negative_slack -corner slow -min] \
        tns_hold_fast  [sta::total_negative_slack -corner fast -min]
}

proc report_slacks {label} {
    set slacks [block_slacks]
    puts [format "vt_swap: %-7s setup SS %7.2f ps, FF %7.2f ps; hold SS %7.2f ps, FF %7.2f ps" $label \
        [dict get $slacks setup_slow] [dict get $slacks setup_fast] \
        [dict get $slacks hold_slow] [dict get $slacks hold_fast]]
}

# A swap may not take a worst slack below its margin, nor lower one that is
# below it already, nor add to a total negative slack. The totals catch a
# new miss under a worse one that the swaps cannot mend: the scan inputs'
# hold at FF reads -5.84 ps here against an input delay that the sign-off
# command replaces with its own port budget (run signoff-8).
proc slacks_kept {before after} {
    global setup_margin hold_margin
    foreach {key margin} [list setup_slow $setup_margin setup_fast $setup_margin \
                              hold_slow $hold_margin hold_fast $hold_margin] {
        set old [dict get $before $key]
        set new [dict get $after $key]
        if {$new < min($old, $margin) - 0.005} {
            return 0
        }
    }
    foreach key {tns_setup_slow tns_hold_slow tns_hold_fast} {
        if {[dict get $after $key] < [dict get $before $key] - 0.005} {
            return 0
        }
    }
    return 1
}

proc endpoint_slack {pin delay corner} {
    set ends [find_timing_paths -to [get_pins $pin] -path_delay $delay -corner $corner]
    if {![llength $ends]} {
        return 1e9
    }
    get_property [lindex $ends 0] slack
}

# the worst path end under the margin whose endpoint is not in the list, or ""
proc worst_end {delay corner margin skip} {
    set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100 \
        -endpoint_path_count 1 -slack_max [expr {$margin - 0.001}]]
    set worst ""
    foreach end $ends {
        if {[get_full_name [get_property $end endpoint]] in $skip} {
            continue
        }
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

# the twin of a cell's master at another threshold, or ""
proc twin_master {inst flavor} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $name -> base from] || $from eq $flavor} {
        return ""
    }
    set master [[ord::get_db] findMaster "${base}_ASAP7_75t_$flavor"]
    if {$master eq "NULL"} {
        return ""
    }
    return $master
}

proc is_sequential {inst} {
    regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

# Gates on the data part of a path, with the delay from the point before
# each output pin: {{inst delay} ...}, largest first.
proc path_gates {end} {
    set gates {}
    set previous ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {$inst ne "NULL" && ![is_sequential $inst]
                    && [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getSigType] ne "CLOCK"} {
                lappend gates [list $inst [expr {$arrival - $previous}]]
            }
        }
        set previous $arrival
    }
    lsort -real -decreasing -index 1 $gates
}

# The clock gate or buffer that drives the clock pin of the endpoint's
# register, as {instance register-clock-pin clocks-port-registers}, or "".
proc capture_clock_cell {end} {
    global port_clock_pins
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $end endpoint]]]
    if {$inst eq "NULL"} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set ports 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [dict exists $port_clock_pins \
                    "[[$load getInst] getName]/[[$load getMTerm] getName]"]} {
                set ports 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            return [list [$driver getInst] "[$inst getName]/[[$iterm getMTerm] getName]" $ports]
        }
    }
    return ""
}

set port_clock_pins [port_registers $block]

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

set swaps {}

# With a register clock pin and a limit, the swap is also undone if it
# moves the clock arrival at that pin by more than the limit at SS. (Asked
# at the swapped cell's own output, the arrival crashed the timer.)
proc try_swap {inst flavor pin delay corner {clock_pin ""} {clock_limit 0}} {
    global swaps
    set master [twin_master $inst $flavor]
    if {$master eq ""} {
        return 0
    }
    set old_master [$inst getMaster]
    set before [block_slacks]
    set old_slack [endpoint_slack $pin $delay $corner]
    if {$clock_pin ne ""} {
        set old_arrival [get_property [get_pins $clock_pin] arrival_max_rise]
    }
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
    set after [block_slacks]
    set new_slack [endpoint_slack $pin $delay $corner]
    set clock_kept 1
    if {$clock_pin ne ""} {
        set shift [expr {[get_property [get_pins $clock_pin] arrival_max_rise] - $old_arrival}]
        set clock_kept [expr {abs($shift) <= $clock_limit}]
        if {$clock_kept} {
            puts [format "vt_swap: %s clocks port registers, moved %+.2f ps at SS" [$inst getName] $shift]
        }
    }
    if {$new_slack > $old_slack + 0.005 && $clock_kept && [slacks_kept $before $after]} {
        puts [format "vt_swap: %-50s %s to %s, %s %s %+.2f to %+.2f ps" [$inst getName] \
            [$old_master getName] [$master getName] $pin $delay $old_slack $new_slack]
        lappend swaps [list [$inst getName] [$old_master getName] [$master getName]]
        return 1
    }
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$old_master getName]] 0]
    return 0
}

# One miss at a time, worst first, until none is left under the margin
# that a swap can mend. Returns 1 if none is left.
proc mend {delay corner margin} {
    global swaps swap_limit port_clock_limit
    set stuck {}
    while {[llength $swaps] < $swap_limit} {
        set end [worst_end $delay $corner $margin $stuck]
        if {$end eq ""} {
            return [expr {![llength $stuck]}]
        }
        # A path end is freed once the timing changes, so all that is needed
        # of it is read before the first swap.
        set pin [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        set gates [path_gates $end]
        set clock_cell ""
        if {$delay eq "min"} {
            set clock_cell [capture_clock_cell $end]
        }
        set done 0
        set flavor [expr {$delay eq "max" ? "SL" : "L"}]
        foreach gate $gates {
            if {[try_swap [lindex $gate 0] $flavor $pin $delay $corner]} {
                set done 1
                break
            }
        }
        if {!$done && $clock_cell ne ""} {
            lassign $clock_cell cell clock_pin ports
            if {$ports} {
                set done [try_swap $cell SL $pin $delay $corner $clock_pin $port_clock_limit]
            } else {
                set done [try_swap $cell SL $pin $delay $corner]
            }
        }
        if {!$done} {
            puts [format "vt_swap: no swap mends %s %s at %s (%+.2f ps)" $delay $pin $corner $slack]
            lappend stuck $pin
        }
    }
    puts "vt_swap: stopped at $swap_limit swaps"
    return 0
}

report_slacks read
set met 1
foreach {delay corner margin} [list max slow $setup_margin min fast $hold_margin min slow $hold_margin] {
    if {![mend $delay $corner $margin]} {
        set met 0
    }
}
report_slacks swapped

set counts [dict create]
foreach swap $swaps {
    dict incr counts [regsub {.*_ASAP7_75t_} [lindex $swap 2] {}]
}
puts "vt_swap: [llength $swaps] cells swapped ([join [lmap {k v} $counts {format "%s %d" $k $v}] {, }])"
if {!$met} {
    puts "vt_swap: some misses are left"
}

write_db $::env(RESULTS_DIR)/$::env(VTSWAP_OUTPUT)
puts "vt_swap: wrote $::env(VTSWAP_OUTPUT)"
