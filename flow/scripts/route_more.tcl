source $::env(SCRIPTS_DIR)/load.tcl

# MORE DETAILED ROUTING
# The routing stage stops after ten iterations with violations left. The router,
# run again on the routed database, keeps every wire and goes on mending them:
# on route-13's database ten more iterations took them from 2,487 to 1,513 and
# left setup (-0.61 ns at ss, flow timer, extracted), its total and the slew
# misses as they were (run more-1). Its first three iterations do nothing there;
# the fourth on take up the marker costs of the router's own schedule.
load_design 5_route.odb 5_route.sdc
log_cmd remove_fillers

set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $::env(REPORTS_DIR)/5_4_more_drc.rpt -verbose 1
log_cmd detailed_route {*}$route_args

# FILL AND SUPPLIES
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/5_4_more.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_more.sdc
