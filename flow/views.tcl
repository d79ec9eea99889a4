# ----------------------------------------------------------------------------
# views.tcl : hand-off views of one final database
# ----------------------------------------------------------------------------

# VIEWS_STEP is abstract, parasitics, a corner (ss, tt, ff), a mode (func,
# shift), a mode and corner to time (func_ss ... shift_ff) or check. Each
# step runs in an openroad session of its own.
set step   $::env(VIEWS_STEP)
set out    [file normalize $::env(VIEWS_OUT)]
set design $::env(DESIGN_NAME)
set routed [expr {$::env(VIEWS_SOURCE) eq "6_final"}]

source $::env(PLATFORM_TCL)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set corner_libs [dict create \
    ss $::env(SLOW_LIB_FILES) \
    tt [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
    ff $::env(FAST_LIB_FILES)]

# The SDC drives the inputs from an RVT buffer, so each timed corner also
# reads the RVT views. The slow and fast lists hold them already.
set timing_libs [dict create \
    ss $::env(SLOW_LIB_FILES) \
    tt [concat $::env(TC_NLDM_LIB_FILES) [string map {PLACEHOLDER R} $::env(TC_NLDM_LIB_FILES_T)] \
        $::env(ADDITIONAL_LIBS)] \
    ff $::env(FAST_LIB_FILES)]

# The kit's clock gates carry a falling CLK to GCLK arc with the condition
# ENA+(!ENA*SE) beside an unconditional arc. With scan_en held at 1 the
# condition is true, and OpenSTA then disables the unconditional arc, so no
# rising edge passes a clock gate in shift mode. A session that times a mode
# reads a copy of each sequential library without that condition.
proc mode_liberty {lib} {
    global out
    if {![string match *_SEQ_* [file tail $lib]]} {
        return $lib
    }
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set count [regsub -all {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} \
        $text {\1} text]
    if {$count == 0 && [string first clock_gating_integrated_cell $text] >= 0} {
        error "views: [file tail $lib] has clock gates but no conditional CLK to GCLK arc"
    }
    file mkdir $out/work/liberty
    set copy $out/work/liberty/[file tail $lib]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    return $copy
}

# A timing model is written with its own corner alone. With several corners
# loaded, write_timing_model gives every view the slow clock-to-output.
if {[dict exists $corner_libs $step]} {
    foreach lib [dict get $corner_libs $step] {
        read_liberty $lib
    }
} elseif {[regexp {^(func|shift)_(ss|tt|ff)$} $step -> mode corner]} {
    foreach lib [dict get $timing_libs $corner] {
        read_liberty [mode_liberty $lib]
    }
} elseif {$step in {func shift}} {
    define_corners slow fast
    foreach lib [dict get $corner_libs ss] {
        read_liberty -corner slow [mode_liberty $lib]
    }
    foreach lib [dict get $corner_libs ff] {
        read_liberty -corner fast [mode_liberty $lib]
    }
} elseif {$step in {abstract parasitics check}} {
    foreach lib [dict get $corner_libs ss] {
        read_liberty $lib
    }
} else {
    error "views: unknown step $step"
}

# ----------------------------------------------------------------------------
# Liberty figures
# ----------------------------------------------------------------------------

# Clock-to-output is read at the SDC's 4 fF port load. Each figure is kept
# as its range over the pins of one clock.
# The netlist view linked against the kit's LEF and the macros'
proc link_view_netlist {out design} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_verilog $out/$design.v
    link_design $design
}

proc table_value {index values load} {
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $load} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

proc liberty_figures {file} {
    set figures [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set clock ""
            set type ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set clock ""
            set type ""
        } elseif {[regexp {related_pin : "([^"]+)"} $line -> clock]} {
        } elseif {[regexp {^\s*(\w+)\((\w+)\) \{} $line -> table]} {
        } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
            if {$type in {min_clock_tree_path max_clock_tree_path}} {
                set clock $pin
            }
        } elseif {[regexp {index_1\("([^"]+)"\)} $line -> index]} {
            set index [split [string map {" " ""} $index] ,]
        } elseif {[regexp {values\("([^"]+)"\)} $line -> values]} {
            set values [split [string map {" " ""} $values] ,]
            if {$table ni {cell_rise cell_fall rise_constraint fall_constraint}} {
                continue
            }
            switch -- $type {
                rising_edge         { set key "$clock output"; set value [table_value $index $values 4.0] }
                setup_rising        { set key "$clock setup"; set value [lindex $values 0] }
                hold_rising         { set key "$clock hold"; set value [lindex $values 0] }
                min_clock_tree_path { set key "$clock tree"; set value [lindex $values 0] }
                max_clock_tree_path { set key "$clock tree"; set value [lindex $values 0] }
                default             { continue }
            }
            if {[dict exists $figures $key]} {
                lassign [dict get $figures $key] low high
                dict set figures $key [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
            } else {
                dict set figures $key [list $value $value]
            }
        }
    }
    close $channel
    return $figures
}

# ----------------------------------------------------------------------------
# Port delays against the mean register arrival
# ----------------------------------------------------------------------------

# The hand-off SDC counts each port delay from the clock at the block's clock
# port, and Thames-DHR Interface counts it from the mean clock arrival at the
# block's registers. To time the block's own netlist, every port delay of the
# hand-off SDC is set again against the register nearest that mean, as the
# mode files do. Returns the reference words of each clock.
proc rebase_port_delays {sdc} {
    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1

    set delays {}
    set channel [open $sdc]
    while {[gets $channel line] >= 0} {
        if {[regexp {^(set_(?:input|output)_delay \S+) -clock \[get_clocks \{([^\}]+)\}\] (.*)$} $line -> head clock tail]} {
            lappend delays $head $clock $tail
        }
    }
    close $channel
    if {[llength $delays] == 0} {
        error "views: [file tail $sdc] sets no port delay"
    }

    set reference [dict create]
    foreach {head clock tail} $delays {
        if {![dict exists $reference $clock]} {
            dict set reference $clock [at_mean_arrival $clock]
        }
    }
    foreach clock [dict keys $reference] {
        unset_input_delay -clock $clock [all_inputs]
        unset_output_delay -clock $clock [all_outputs]
    }
    foreach {head clock tail} $delays {
        eval $head [dict get $reference $clock] $tail
    }
    return $reference
}

# ----------------------------------------------------------------------------
# Read-back timing
# ----------------------------------------------------------------------------

# Each mode is timed at each corner from the netlist, the corner's SPEF and
# the mode's hand-off SDC alone. The session fails on a missing or empty
# view, a clock that is not on its own port, a port delay with a reference
# pin, a port or endpoint left unconstrained, or a mode with no timed path.
# The slack is printed and judged by the sign-off command, not here.
if {[info exists mode]} {
    set sdc ${design}_$mode.sdc
    set views [list $design.v $sdc]
    if {$routed} {
        lappend views ${design}_$corner.spef
    }
    foreach view $views {
        if {![file exists $out/$view] || [file size $out/$view] == 0} {
            error "views: $view is missing or empty"
        }
    }

    link_view_netlist $out $design

    # parasitics
    if {$routed} {
        read_spef $out/${design}_$corner.spef
        report_parasitic_annotation
        set parasitics "SPEF"
    } else {
        set parasitics "no parasitics"
    }

    # hand-off constraints
    set channel [open $out/$sdc]
    set text [read $channel]
    close $channel
    if {[string first -reference_pin $text] >= 0} {
        error "views: $sdc sets a port delay against a reference pin"
    }
    read_sdc $out/$sdc
    foreach clock {clk ring_clk} {
        set found [get_clocks -quiet $clock]
        if {[llength $found] != 1} {
            error "views: $sdc defines no clock $clock"
        }
        set sources [lmap source [get_property $found sources] {get_full_name $source}]
        if {$sources ne $clock || [llength [get_ports -quiet $clock]] != 1} {
            error "views: clock $clock of $sdc is on $sources, not on the port $clock"
        }
    }
    if {[llength [all_clocks]] != 2} {
        error "views: $sdc defines [llength [all_clocks]] clocks, not clk and ring_clk alone"
    }

    set reference [rebase_port_delays $out/$sdc]

    # slack
    set setup [sta::worst_slack -max]
    set hold  [sta::worst_slack -min]
    if {abs($setup) > 1e9 || abs($hold) > 1e9} {
        error "views: $mode has no timed path at [string toupper $corner]"
    }
    set line [format "views: %-5s %s  setup %.1f ps, TNS %.1f ps  hold %.1f ps, TNS %.1f ps" $mode \
        [string toupper $corner] $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
    foreach clock {clk ring_clk} {
        append line [format "  %s mean %.1f ps" $clock [mean_clock_arrival $clock]]
    }
    puts "$line, $parasitics"
    dict for {clock words} $reference {
        puts "views: $mode [string toupper $corner] port delays of $clock from [get_full_name [lindex $words 3]]"
    }

    # constrained
    # The reset pins are bounded by set_max_delay from the pin and have no
    # input delay, so they alone may be listed without one.
    with_output_to_variable setup_report {check_setup -verbose}
    set warnings [dict create]
    foreach line [split $setup_report \n] {
        if {[regexp {^Warning: (.*)$} $line -> warning]} {
            dict set warnings $warning {}
        } elseif {[info exists warning] && [regexp {^\s+(\S+)} $line -> name]} {
            dict lappend warnings $warning $name
        }
    }
    set faults {}
    dict for {warning names} $warnings {
        set others {}
        foreach name $names {
            if {$name ni {rst_n ring_rst_n}} {
                lappend others $name
            }
        }
        if {![string match "*missing set_input_delay*" $warning] || [llength $others] > 0} {
            puts "views: $mode [string toupper $corner] [string trimright $warning .], first [lrange $others 0 2]"
            lappend faults $warning
        }
    }
    if {[llength $faults] > 0} {
        error "views: $mode does not time at [string toupper $corner]: [join $faults { }]"
    }
    puts "views: timed $mode at [string toupper $corner]"
    exit
}

# ----------------------------------------------------------------------------
# Read-back check
# ----------------------------------------------------------------------------

# The netlist is linked against the kit's LEF, and the LEF abstract and the
# three Liberty views must each carry every port of the netlist. Any failure
# stops the session with an error.
if {$step eq "check"} {
    link_view_netlist $out $design

    set block [ord::get_db_block]
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend ports [$bterm getName]
        }
    }
    puts "views: netlist links with [llength [$block getInsts]] instances and [llength $ports] ports"

    # abstract
    read_lef -library $out/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        error "views: $design.lef holds no macro $design"
    }
    set missing {}
    foreach port $ports {
        if {[$master findMTerm $port] eq "NULL"} {
            lappend missing $port
        }
    }
    if {[llength $missing] > 0} {
        error "views: $design.lef lacks [llength $missing] ports, first [lindex $missing 0]"
    }
    puts "views: $design.lef has all [llength $ports] ports"

    # timing models
    set slowest [dict create]
    foreach corner {ss tt ff} {
        read_liberty $out/${design}_$corner.lib
        set library [sta::find_liberty ${design}_$corner]
        if {$library eq "NULL"} {
            error "views: ${design}_$corner.lib holds no library ${design}_$corner"
        }
        set cell [$library find_liberty_cell $design]
        if {$cell eq "NULL"} {
            error "views: ${design}_$corner.lib holds no cell $design"
        }
        set missing {}
        foreach port $ports {
            if {[$cell find_liberty_port $port] eq "NULL"} {
                lappend missing $port
            }
        }
        if {[llength $missing] > 0} {
            error "views: ${design}_$corner.lib lacks [llength $missing] ports, first [lindex $missing 0]"
        }

        set arcs [dict create]
        foreach arc_set [$cell timing_arc_sets] {
            if {[$arc_set from] ne "NULL"} {
                dict incr arcs "[[$arc_set from] name] [$arc_set role]"
            }
        }
        foreach clock {clk ring_clk} {
            foreach role {{Reg Clk to Q} setup hold} {
                if {![dict exists $arcs "$clock $role"]} {
                    error "views: ${design}_$corner.lib has no $role arc on $clock"
                }
            }
        }
        puts [format "views: %s.lib has all ports, clk to output %d, setup %d, hold %d" ${design}_$corner \
            [dict get $arcs "clk Reg Clk to Q"] [dict get $arcs "clk setup"] [dict get $arcs "clk hold"]]

        set figures [liberty_figures $out/${design}_$corner.lib]
        foreach clock {clk ring_clk} {
            set line [format "views: %s %-8s" $corner $clock]
            foreach {key label} {tree insertion output "clock to output" setup setup hold hold} {
                lassign [dict get $figures "$clock $key"] low high
                append line [format "  %s %.1f to %.1f" $label $low $high]
            }
            puts "$line ps"
        }
        dict set slowest $corner [lindex [dict get $figures "clk output"] 1]
    }

    # A view written with several corners loaded takes the slow corner's
    # clock-to-output, so the three must differ in the order of the corners.
    if {!([dict get $slowest ss] > [dict get $slowest tt] && [dict get $slowest tt] > [dict get $slowest ff])} {
        error "views: clk to output is not slower at SS than at TT than at FF ($slowest)"
    }
    puts "views: checked"
    exit
}

read_db $::env(VIEWS_DB)

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

if {$step eq "abstract"} {
    source $::env(SCRIPTS_DIR)/util.tcl

    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    write_verilog -remove_cells [find_physical_only_masters] $out/$design.v
    puts "views: wrote $design.lef $design.v"
    exit
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the SS, TT and FF SPEF are one
# extraction under three names. Extraction rewrites the wires in place, so
# the database is never written after it, and the capacitance file that it
# leaves in the working folder goes to the log folder.
if {$step eq "parasitics"} {
    set project_dir [pwd]
    cd $out/logs
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    cd $project_dir

    write_spef $out/${design}_ss.spef
    if {![file exists $out/${design}_ss.spef]} {
        error "views: the extraction found no routed wires"
    }
    file copy -force $out/${design}_ss.spef $out/${design}_tt.spef
    file copy -force $out/${design}_ss.spef $out/${design}_ff.spef
    puts "views: wrote ${design}_ss.spef ${design}_tt.spef ${design}_ff.spef"
    exit
}

# A database before detailed routing is timed on the estimate of the flow's
# stages, with the layer values fitted to extraction.
proc annotate {corner} {
    global out design routed
    if {$routed} {
        if {$corner eq ""} {
            read_spef $out/${design}_ss.spef
        } else {
            read_spef -corner $corner $out/${design}_ss.spef
        }
    } else {
        source $::env(LAYER_PARASITICS_FILE)
        estimate_parasitics -placement
    }
}

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------

# The mode's SDC is read on the final database with the clocks still ideal,
# so that every port delay counts from its clock port, and written out flat as
# the hand-off SDC. Its port delays are then set against the register nearest
# the mean clock arrival, as sign-off times them, and written again for timing
# the block's own netlist and SPEF.
if {$step in {func shift}} {
    if {$routed} {
        annotate slow
        annotate fast
    } else {
        annotate ""
    }

    set ::clock_tree_built 0
    read_sdc $::env(VIEWS_CONSTRAINTS)/${design}_$step.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $out/${design}_$step.sdc

    rebase_port_delays $out/${design}_$step.sdc
    write_sdc -no_timestamp $out/${design}_${step}_netlist_spef.sdc
    puts "views: wrote ${design}_$step.sdc ${design}_${step}_netlist_spef.sdc"
    exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# The model is timed in func mode from a copy of the SDC without
# set_driving_cell, because write_timing_model would count the clock port's
# driver into every arc. The command sets the SDC's derates aside, so the
# arcs carry neither the OCV nor the wider derate of the SRAM macros.
annotate ""

set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODEL_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$step -cell_name $design $out/${design}_$step.lib
puts "views: wrote ${design}_$step.lib"
