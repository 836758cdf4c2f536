source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# The stock step routes once more after power recovery without leave to keep
# overflow, and then stops (GRT-0116, run route-2). This step routes once, so
# that detailed routing and the sign-off report whatever overflow is left.
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# Routes round the crowded hubs are longer than placement estimates, so slew and
# setup are repaired on global-route parasitics. Route-1's repair buffers over the
# SRAMs could not be legalized; on the tree with cloned gates they were (run
# cts-8, worst slack -2.59 to -0.33 ns).
# A repair buffer can land over an SRAM, beyond the legalizer's default reach of
# 500 sites and 100 rows (wire18699 with the band mouth cap, DPL-0036). Only then
# is legalization run again with a reach of 1,500 um across and 300 um up or
# down.
proc railhead_legalize {} {
  if {[catch {detailed_placement} message]} {
    utl::warn FLW 906 "Legalization within the default reach stopped: $message"
    detailed_placement -max_displacement {1500 300}
    return 1
  }
  return 0
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The SDC holds scan_mode by case analysis, and the slew repair leaves a held net
# alone: its wires from the west pin ran unbuffered, at 3.67 ns at ss in route-13.
# It is released for the slew repair only, which does not read slack.
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]
global_route -start_incremental
railhead_legalize
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
# Setup repair here aims RAILHEAD_GRT_SETUP_MARGIN ns above zero: from this
# estimate to the routed database, setup fell from -0.60 to -1.15 ns at ss in
# clean-6, and the routed repair only sizes cells.
set ::env(SETUP_SLACK_MARGIN) $::env(RAILHEAD_GRT_SETUP_MARGIN)
repair_timing_helper
global_route -start_incremental
railhead_legalize
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# Legalization moves repair buffers off the rows they were put on, so timing is
# repaired once more. In clean-7 it moved one 170 um and took setup from -0.28
# to -0.92 ns at ss, within the default reach.
estimate_parasitics -global_routing
report_worst_slack -max
repair_timing_helper
global_route -start_incremental
railhead_legalize
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
set ::env(SETUP_SLACK_MARGIN) 0
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

source $::env(POST_GLOBAL_ROUTE_TCL)
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
