# ----------------------------------------------------------------------------
# cts_pre.tcl : clock wire model and macro clock pins before the tree
# ----------------------------------------------------------------------------

# The platform models clock wires at 51 ohm/um. The tree is routed on M4 and
# above, so it is built against M5.
set_wire_rc -clock -layer M5

# The tree builder gives the SRAMs a tree of their own, which clocks them far
# from the flops. Their clock pins are taken off the clock net here and hung
# on the register tree by cts.tcl once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $::macro_clock_pins] macro clock pins held off the tree"

# ----------------------------------------------------------------------------
# Clock gate split
# ----------------------------------------------------------------------------

# A gate clocks its registers through a subtree of its own, so its clock pin
# leads theirs by the subtree delay, and the enable path loses that much:
# about 300 ps at SS with one gate for up to 1,046 flops, and still 250 ps
# with gates split to 24 flops, since the tree builder buffers every gated
# net. Each gate is therefore cloned, one ICGx4 for each group of up to 16
# neighbouring registers, which it drives without a buffer, and the tree is
# built on the clock ports' nets alone.
set group_size  16
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set block [ord::get_db_block]
set gate_count 0
set clone_count 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    $gate swapMaster $gate_master
    incr gate_count
    if {[llength $sinks] <= $group_size} {
        continue
    }

    # groups by columns in x, then rows in y
    set groups     [expr {int(ceil(double([llength $sinks]) / $group_size))}]
    set columns    [expr {int(ceil(sqrt($groups)))}]
    set per_column [expr {int(ceil(double([llength $sinks]) / $columns))}]
    set sinks [lsort -integer -index 1 $sinks]
    set clusters {}
    for {set first 0} {$first < [llength $sinks]} {incr first $per_column} {
        set column [lsort -integer -index 2 [lrange $sinks $first [expr {$first + $per_column - 1}]]]
        set rows [expr {int(ceil(double([llength $column]) / $group_size))}]
        set per_row [expr {int(ceil(double([llength $column]) / $rows))}]
        for {set start 0} {$start < [llength $column]} {incr start $per_row} {
            lappend clusters [lrange $column $start [expr {$start + $per_row - 1}]]
        }
    }

    # the first group stays on the gate
    foreach cluster [lrange $clusters 1 end] {
        set name "[$gate getName]_split$clone_count"
        set clone [odb::dbInst_create $block $gate_master $name]
        set net   [odb::dbNet_create $block "${name}_gclk"]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$clone findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach sink $cluster {
            lassign $sink iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        $clone setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
        $clone setPlacementStatus PLACED
        incr clone_count
    }
}
global_connect
puts "cts: $gate_count clock gates on ICGx4, $clone_count clones"

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets {clk ring_clk}]
