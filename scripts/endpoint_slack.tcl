# ----------------------------------------------------------------------------
# endpoint_slack.tcl : the flow's own slack at named endpoints
# ----------------------------------------------------------------------------

# Runs through ORFS's run target, like flow/vt_swap.tcl, whose timing setup
# it repeats: func mode from the flow's SDC with scan_en and test_mode held,
# propagated clocks and one SPEF of the flow's extraction for both corners.
# SLACK_DB and SLACK_SPEF name files in the results folder, SLACK_PINS a
# file of endpoint pins, one a line. A pin that is not found fails.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SLACK_DB) [file rootname $::env(SLACK_DB)].sdc

set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(SLACK_SPEF)
}

set missing 0
set listing [open $::env(SLACK_PINS)]
while {[gets $listing name] >= 0} {
    if {$name eq ""} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts "slack: no pin $name"
        incr missing
        continue
    }
    set figures {}
    foreach {delay corner} {min fast min slow max slow} {
        set ends [find_timing_paths -path_delay $delay -corner $corner -to $pin]
        if {[llength $ends]} {
            lappend figures [format %.2f [get_property [lindex $ends 0] slack]]
        } else {
            lappend figures none
        }
    }
    puts [format "slack: %-60s hold fast %8s ps  hold slow %8s ps  setup slow %8s ps" $name {*}$figures]
}
close $listing

# Clock arrivals at the register pins of SLACK_CLOCK_PINS, such as the
# reference pins that the port delays count from
if {[info exists ::env(SLACK_CLOCK_PINS)] && $::env(SLACK_CLOCK_PINS) ne ""} {
    set listing [open $::env(SLACK_CLOCK_PINS)]
    while {[gets $listing name] >= 0} {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "slack: no clock pin $name"
            incr missing
            continue
        }
        # the constraints' own arrival proc, which the port delays use too
        set arrivals {}
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
            dict for {corner time} $corners {
                lappend arrivals "$clock $corner [format %.2f [expr {$time * 1e12}]]"
            }
        }
        puts [format "slack: clock pin %-50s arrival %s ps" $name [join $arrivals ", "]]
    }
    close $listing
}

# the input delays as this session resolves them
write_sdc -no_timestamp $::env(RESULTS_DIR)/endpoint_slack.sdc
if {$missing} {
    error "slack: $missing pins not found"
}
puts "slack: done"
