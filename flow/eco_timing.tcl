# ----------------------------------------------------------------------------
# eco_timing.tcl : timing of the ECO's global route in a session of its own
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_OUTPUT) [file rootname $::env(ECO_OUTPUT)].sdc
if {![grt::have_routes]} {
    error "eco_timing: $::env(ECO_OUTPUT) has no global route"
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# The ECO's own session edits the database under a timer that was set up
# before the edits. Its hold figures at global route left out 23 scan
# inputs of frozen flops that extraction put 52.7 ps below zero (run
# eco-10d), where a session that reads the written database saw them at
# -50.0 ps. The added logic is judged on this session's figures.
foreach corner {slow fast} {
    puts [format "eco_timing: %-4s setup %8.2f ps  hold %8.2f ps  tns %10.2f ps" $corner \
        [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min] \
        [sta::total_negative_slack -corner $corner -max]]
}

# Slack of every D, SI and ENA pin of the ECO's registers and gates
set pins {}
set file [open $::env(RESULTS_DIR)/eco_endpoints.txt]
while {[gets $file line] >= 0} {
    lappend pins $line
}
close $file
set out [open $::env(REPORTS_DIR)/eco_endpoint_slack.tsv w]
set setup inf
set hold inf
set setup_count 0
set hold_count 0
foreach name $pins {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        error "eco_timing: no pin $name"
    }
    set late [get_property $pin slack_max]
    set early [get_property $pin slack_min]
    puts $out "$name\t$late\t$early"
    if {$late ne "INF"} {
        set setup [expr {min($setup, $late)}]
        incr setup_count [expr {$late < 0}]
    }
    if {$early ne "INF"} {
        set hold [expr {min($hold, $early)}]
        incr hold_count [expr {$early < 0}]
    }
}
close $out
puts [format "eco_timing: added logic setup %8.2f ps (%d failing)  hold %8.2f ps (%d failing), %d pins" \
    $setup $setup_count $hold $hold_count [llength $pins]]

report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} -digits 1
