# ----------------------------------------------------------------------------
# fix.tcl : configuration-apply fix, an ECO on the routed database
# ----------------------------------------------------------------------------
# The database is laid out from the RTL before the fix (flow/fix.patch in
# reverse). There, cfg_apply's term (!arg_valid[0] || first0) is one AO21
# gate whose output feeds exactly the three users of cfg_apply: apply_done's
# next state, cfg_pending's next state and the enable of the active image's
# clock gate. The fix moves those inputs to the gate's first0 input and
# removes the gate, so that cfg_apply becomes hold_draw && first0. The cells
# are found by name in the rebuilt database and their connections are
# checked first; the sign-off command's equivalence check proves the result
# against the synthesis of the fixed RTL.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FIX_INPUT) $::env(FIX_INPUT_SDC)
set block [ord::get_db_block]

source [file join [file dirname [file normalize [info script]]] eco_procs.tcl]

proc fail {message} {
    error "fix: $message"
}

proc is_buffer {inst} {
    regexp {^BUF} [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The driver of a net seen through buffers
proc source_pin {net} {
    set iterm [net_driver $net]
    while {$iterm ne "NULL" && [is_buffer [$iterm getInst]]} {
        set iterm [net_driver [[[$iterm getInst] findITerm A] getNet]]
    }
    return $iterm
}

# The input pins that a net reaches through buffers, and those buffers
proc sink_pins {net sinks_name buffers_name} {
    upvar $sinks_name sinks $buffers_name buffers
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend buffers $inst
            sink_pins [[$inst findITerm Y] getNet] sinks buffers
        } else {
            lappend sinks $iterm
        }
    }
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# State before the edit
# ----------------------------------------------------------------------------
remove_fillers

set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# ----------------------------------------------------------------------------
# Gate and its connections
# ----------------------------------------------------------------------------
set gate [$block findInst _112063_]
if {$gate eq "NULL" || ![regexp {^AO21x} [[$gate getMaster] getName]]} {
    fail "no AO21 gate _112063_"
}

set valid_source [source_pin [[$gate findITerm A2] getNet]]
if {$valid_source eq "NULL" || [pin_name $valid_source] ne "u_intake.port_valid\$_SDFF_PN0_/QN"} {
    fail "input A2 of _112063_ does not come from u_intake.port_valid"
}

set first0 [[$gate findITerm B] getNet]
set first0_source [source_pin $first0]
if {$first0_source eq "NULL" || ![regexp {^AND4x} [[[$first0_source getInst] getMaster] getName]]} {
    fail "input B of _112063_ does not come from an AND4 gate"
}

set sinks {}
set buffers {}
sink_pins [[$gate findITerm Y] getNet] sinks buffers
set names [lsort [lmap iterm $sinks {pin_name $iterm}]]
if {$names ne [lsort {_112064_/A2 _113026_/C}]} {
    fail "output of _112063_ reaches $names"
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
# Routing layers and adjustments as the flow's global route had them
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set old_nets [list [[$gate findITerm Y] getNet]]
foreach buffer $buffers {
    lappend old_nets [[$buffer findITerm Y] getNet]
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $first0
}
foreach inst [concat [list $gate] $buffers] {
    puts "fix: removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
}
foreach net $old_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "fix: [join $names { and }] moved to [$first0 getName]"

global_route -end_incremental
global_connect

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------
# The nets of FIX_CLEAR_NETS lose their wires too, because the detailed
# router stopped on one of their pins (DRT-1231).
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]
            || $name in $::env(FIX_CLEAR_NETS)} {
        puts "fix: wires of [$net getName] removed"
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "fix: wires of $cleared changed nets removed"

write_db $::env(RESULTS_DIR)/$::env(FIX_OUTPUT)
puts "fix: wrote $::env(FIX_OUTPUT)"
