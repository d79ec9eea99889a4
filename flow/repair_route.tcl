# ----------------------------------------------------------------------------
# repair_route.tcl : detailed route and fill after the timing ECO round
# ----------------------------------------------------------------------------

# Run through ORFS's run target by make repair, after flow/repair.tcl. Reads
# REPAIR_GUIDED (globally routed, no signal wires), routes every net along
# its guides, fills, reports the slack of the extracted result at both
# corners and writes REPAIR_OUTPUT.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPAIR_GUIDED) $::env(REPAIR_INPUT_SDC)
if {![grt::have_routes]} {
    error "repair_route: $::env(REPAIR_GUIDED) has no global route"
}
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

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
detailed_route -output_drc $::env(REPORTS_DIR)/5_repair_drc.rpt -verbose 1 {*}$route_args
if {![design_is_routed]} {
    error "repair_route: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_repair_after.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_repair_after.spef
}
foreach corner {slow fast} {
    puts [format "repair: after  %-4s setup %8.2f ps  hold %8.2f ps  tns %10.2f ps" $corner \
        [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min] \
        [sta::total_negative_slack -corner $corner -max]]
}

write_db $::env(RESULTS_DIR)/$::env(REPAIR_OUTPUT)
puts "repair: routed and wrote $::env(REPAIR_OUTPUT)"
