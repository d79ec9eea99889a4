# ----------------------------------------------------------------------------
# eco_route.tcl : detailed route and fill of the late change
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_GUIDED) [file rootname $::env(ECO_GUIDED)].sdc
if {![grt::have_routes]} {
    error "eco_route: $::env(ECO_GUIDED) has no global route"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# With ECO_ROUTE_FULL every signal net loses its wires and the router
# works along the guides alone, as in the flow's own route stage. Otherwise
# the nets of ECO_CLEAR_NETS lose their wires as well, for a router stop on
# a pin without an access point (DRT-1231) on a net that the ECO kept.
set block [ord::get_db_block]
if {$::env(ECO_ROUTE_FULL)} {
    set cleared 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "eco_route: wires of all $cleared routed signal nets removed"
}
foreach name $::env(ECO_CLEAR_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_route: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# the detailed router's settings of the flow's own route stage
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 {*}$route_args
if {![design_is_routed]} {
    error "eco_route: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Extraction rewrites the wires in place, so it runs in the threshold
# swaps and the finishing steps, after this database is written.
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
puts "eco_route: routed and wrote 5_3_fillcell.odb"
