# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.05
# The builder starts at the trunk's end and builds one tree below each clock gate.
# Its own balancing puts chains of clkbuf_16 across the instruction band mouth
# (global-route overflow 271 to 443, runs cts-23 and cts-24), so it is turned off
# and clock_taps.tcl balances the branches. Without non-default rules, because
# repair after the tree stopped on them (ODB-0445).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -distance_between_buffers 250 -no_insertion_delay
# A clock gate gets a clone for each further group of its registers, which span at most this, um
export RAILHEAD_GATE_SPAN = 500
# Slew on every clock net at ss with placement parasitics, ns (Floorplan, Clock slew limit)
export RAILHEAD_CLOCK_SLEW = 0.20
# Early branches are delayed to within this of the latest register of their clock, ns
export RAILHEAD_CLOCK_WINDOW = 0.40
export PRE_CTS_TCL = $(RAILHEAD_FLOW_DIR)/scripts/pre_cts.tcl
export POST_CTS_TCL = $(RAILHEAD_FLOW_DIR)/scripts/post_cts.tcl

