# ----------------------------------------------------------------------------
# port_clock.tcl : port-register clock gates moved on global route
# ----------------------------------------------------------------------------

# The tree stage balances the port registers on placement parasitics, which
# read the emitter's update_slot registers at +23.5 ps where extraction at SS
# gave +68.4 ps (run signoff-6, window 58.8 ps). Global-route parasitics gave
# +60.4 ps on the same database. Each clock gate of port registers that lie
# more than a limit off the mean flop arrival is therefore hooked to
# the register tree net whose arrival brings them back, once global route
# has run.

source [file join [file dirname [file normalize [info script]]] port_registers.tcl]

proc ::port_clock_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Late arrival. With both corners loaded it is the slow corner's, where the
# window was missed.
proc ::port_clock_arrival {pin} {
    get_property $pin arrival_max_rise
}

# the clock port behind a net, through buffers and inverters only
proc ::port_clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

proc ::port_clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [::port_clock_pin $iterm]
        }
    }
    return ""
}

# mean late arrival of the flops of clk; the arrival properties need a timed
# graph
proc ::port_clock_mean {} {
    report_worst_slack -max
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[is_register_master [get_property [get_cells -of_objects $pin] ref_name]]} {
            set sum [expr {$sum + [::port_clock_arrival $pin]}]
            incr count
        }
    }
    expr {$sum / $count}
}

# register tree nets and their drivers' arrivals
proc ::port_clock_tree_nets {} {
    set tree_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [::port_clock_root $net] ne "clk"} {
            continue
        }
        set driver [::port_clock_driver $net]
        if {$driver ne ""} {
            lappend tree_nets [list $net [::port_clock_arrival $driver]]
        }
    }
    return $tree_nets
}

# the tree net with the nearest arrival to the target, with the distance
# from the instance counted against it
proc ::port_clock_nearest {tree_nets target inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    set best ""
    set best_cost 1e9
    foreach candidate $tree_nets {
        lassign $candidate net arrival
        set distance 1e9
        foreach load [$net getITerms] {
            lassign [[$load getInst] getLocation] load_x load_y
            set distance [expr {min($distance, double(abs($load_x - $x) + abs($load_y - $y)) / $dbu)}]
        }
        set cost [expr {abs($target - $arrival) + 0.15 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
        }
    }
    return $best
}

# Hooks each instance's input to its net, under the placement estimate
# inside an incremental global route, then estimates on global route again.
#
# A clock pin moved under global-route parasitics leaves the estimate
# inconsistent, and repair_design then stops with EST-0104. The moves are
# therefore found on global-route parasitics and made under the placement
# estimate. The moves still leave their nets marked invalid, which the
# global-route estimate does not clear, and the next repair stopped with
# EST-0104 again: the placement estimate after the route clears them.
proc ::port_clock_reconnect {moves pin_name} {
    estimate_parasitics -placement
    global_route -start_incremental
    foreach move $moves {
        lassign $move inst net
        set input [$inst findITerm $pin_name]
        $input disconnect
        $input connect $net
    }
    global_route -end_incremental
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}

proc ::port_clock_offset {gate mean} {
    set offsets {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend offsets [expr {[::port_clock_arrival [::port_clock_pin $iterm]] - $mean}]
        }
    }
    expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}
}

proc ::port_clock_correct {limit} {
    set block [ord::get_db_block]

    set mean [::port_clock_mean]
    set tree_nets [::port_clock_tree_nets]

    # clock gates of port registers on the clk tree
    set gates [dict create]
    dict for {pin port} [port_registers $block] {
        set inst [$block findInst [file dirname $pin]]
        foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match ICG* [[$driver getMaster] getName]]
                    && [::port_clock_root [[$driver findITerm CLK] getNet]] eq "clk"} {
                dict set gates [$driver getName] $driver
            }
        }
    }

    set moved {}
    foreach gate [dict values $gates] {
        set offset [::port_clock_offset $gate $mean]
        if {abs($offset) <= $limit} {
            continue
        }
        set input [$gate findITerm CLK]
        set target [expr {[::port_clock_arrival [::port_clock_driver [$input getNet]]] - $offset}]
        set best [::port_clock_nearest $tree_nets $target $gate]
        if {$best eq "" || $best eq [$input getNet]} {
            continue
        }
        puts [format "port_clock: %-45s %+6.1f ps off the mean, from %s to %s" \
            [$gate getName] $offset [[$input getNet] getName] [$best getName]]
        lappend moved [list $gate $best]
    }
    puts [format "port_clock: mean flop arrival %.1f ps, %d clock gates of port registers, %d moved" \
        $mean [dict size $gates] [llength $moved]]
    return $moved
}

# Each pass is routed and estimated again.
proc ::port_clock_repair {limit passes} {
    set gates {}
    for {set pass 0} {$pass < $passes} {incr pass} {
        set moves [::port_clock_correct $limit]
        if {![llength $moves]} {
            break
        }
        ::port_clock_reconnect $moves CLK
        foreach move $moves {
            lappend gates [lindex $move 0]
        }
    }

    set mean [::port_clock_mean]
    foreach gate [lsort -unique $gates] {
        puts [format "port_clock: %-45s now %+6.1f ps off the mean" [$gate getName] \
            [::port_clock_offset $gate $mean]]
    }
}

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

# The tree stage hangs each SRAM's clock buffer (macro_clkbuf_*) on the
# register tree net that brings the SRAM 30 ps ahead of the mean flop
# arrival on placement parasitics. Extraction read leads of 3.8 to 94.8 ps
# at SS in run signoff-7, where the plan has about 50, and the block's worst
# setup path (+2.1 ps) ended on a register file address pin 71.6 ps ahead.
# A lead later than the limit on global-route parasitics is brought back to
# the target by hooking the buffer to the tree net whose arrival is that much
# later. An SRAM is not moved earlier: the lead gives its inputs the hold
# that they need.
proc ::port_clock_macro_leads {} {
    set mean [::port_clock_mean]
    set leads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set buffer [[$iterm getNet] getFirstOutput]
            if {$buffer eq "NULL" || ![string match macro_clkbuf_* [[$buffer getInst] getName]]} {
                continue
            }
            lappend leads [list $inst [$buffer getInst] \
                [expr {$mean - [::port_clock_arrival [::port_clock_pin $iterm]]}]]
            break
        }
    }
    return $leads
}

proc ::port_clock_bound_macros {limit target} {
    # the leads first: their mean times the graph that the arrivals need
    set leads [::port_clock_macro_leads]
    set tree_nets {}
    foreach candidate [::port_clock_tree_nets] {
        if {![string match macro_clk_* [[lindex $candidate 0] getName]]} {
            lappend tree_nets $candidate
        }
    }
    set moves {}
    set moved {}
    foreach entry $leads {
        lassign $entry inst buffer lead
        if {$lead <= $limit} {
            continue
        }
        set input [$buffer findITerm A]
        set arrival [::port_clock_arrival [::port_clock_driver [$input getNet]]]
        set best [::port_clock_nearest $tree_nets [expr {$arrival + $lead - $target}] $buffer]
        if {$best eq "" || $best eq [$input getNet]} {
            continue
        }
        puts [format "port_clock: SRAM %-45s lead %5.1f ps, %s from %s to %s" [$inst getName] $lead \
            [$buffer getName] [[$input getNet] getName] [$best getName]]
        lappend moves [list $buffer $best]
        lappend moved $inst
    }
    if {[llength $moves]} {
        ::port_clock_reconnect $moves A
    }
    foreach entry [::port_clock_macro_leads] {
        lassign $entry inst buffer lead
        puts [format "port_clock: SRAM %-45s lead %5.1f ps%s" [$inst getName] $lead \
            [expr {$inst in $moved ? ", moved" : ""}]]
    }
}

# The moves make the moved gates' registers launch earlier, after the
# stage's hold repair has run: in run signoff-7 a gate moved 30 ps earlier
# (u_miss_tracker.u_capture_gate.u_cell_split1351) left hold at -22.3 ps at
# FF on 49 endpoints. Hold is therefore repaired once more on global-route
# parasitics, with the stage's hold margin, and with the setup margin of the
# stage's repair so that the hold buffers leave the setup paths alone. The
# new buffers are legalized and their nets routed, as in the stage's own
# repair.
proc ::port_clock_hold_repair {hold_margin setup_margin} {
    report_worst_slack -min
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_port_clock.rpt
    estimate_parasitics -global_routing
    report_worst_slack -min
    report_worst_slack -max
}
