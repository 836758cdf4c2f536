source $::env(RAILHEAD_FLOW_DIR)/scripts/clock_pins.tcl
check_clock_pins "after the tree builder" 0
source $::env(RAILHEAD_FLOW_DIR)/scripts/clock_taps.tcl

# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival, which the SDC can only find once
# the tree is built, so the SDC is read again here and timing is repaired after it.
set ::clock_tree_built 1
source $::env(RAILHEAD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

global_connect

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
check_clock_pins "after the tree" 1
