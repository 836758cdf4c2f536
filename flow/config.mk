# DESIGN
export DESIGN_NAME = railhead
export DESIGN_NICKNAME = railhead
export PLATFORM = sky130hd

export RAILHEAD_FLOW_DIR = $(PROJECT_ROOT)/flow
VIEWS_DIR = $(WORK_HOME)/views
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_LIBS = $(foreach sram,$(SRAMS),$(VIEWS_DIR)/$(sram).lib)
STDCELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

RTL_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(FLOW_SDC)

# The SDC is read again after the clock tree, under a name the flow does not unset
export RAILHEAD_SDC = $(FLOW_SDC)

# The flow leaves scan_en and scan_mode free, so that shift paths get buffered and repaired
export RAILHEAD_SCAN_FREE = 1

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(VIEWS_DIR)/$(sram).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# CORNERS
# The sign-off checks hold at the typical corner too, so the flow times and repairs
# all three. The SRAMs have only a typical view, used at every corner with the
# SDC's 10% derate.
export CORNERS = slow typ fast
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export TYP_LIB_FILES = $(STDCELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# Enable flops have a scan twin with a second mux in the data path, so plain muxes are used instead.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
# Core of 7,610 sites by 369 rows (3,500.6 x 1,003.7 um), with about 10 um for pins
export DIE_AREA = 0 0 3519.92 1025.44
export CORE_AREA = 9.66 10.88 3510.26 1014.56
export MACRO_PLACEMENT_TCL = $(RAILHEAD_FLOW_DIR)/scripts/macros.tcl
export TAPCELL_TCL = $(RAILHEAD_FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(RAILHEAD_FLOW_DIR)/scripts/pdn.tcl
export POST_FLOORPLAN_TCL = $(RAILHEAD_FLOW_DIR)/scripts/scan_replace.tcl
export MAX_ROUTING_LAYER = met4

# Caps on global placement in the bands and the register channel, in percent of
# PLACE_DENSITY: room for fetch and decode (50k um2) in the instruction band, operand
# capture with forwarding (12k um2) in the channel and the lane drivers in the data
# band, with buffers. They allow about the same share of rows as before, while the hub
# columns may fill to PLACE_DENSITY. At 0.50 the scheduler spilled into the band and
# the channel, and its own nets then filled the band mouth.
export RAILHEAD_BAND_DENSITY = 55
# Depth of the band mouth cap into the hub west column, um (macros.tcl).
export RAILHEAD_MOUTH_DEPTH = 60
export RAILHEAD_CHANNEL_DENSITY = 15
export RAILHEAD_DATA_BAND_DENSITY = 45
export RAILHEAD_ARBITER_DENSITY = 45

# Without wires the floorplan's timing repair can only size cells, and it stalls on
# the unbuffered core reset (1,800 loads). Synthesis buffers are removed instead and
# placement buffers every net from real distances.
export REMOVE_ABC_BUFFERS = 1

# PLACEMENT
# No cell padding: one site beside every cell at density 0.70 spread the pin-dense
# tiles at placement (run place-15), but routed worse than without it (route-12:
# 2,854 router violations, setup -3.25 ns, since the global route grew by 8%).
# Capture flops pinned beside the SRAMs and padding of the pin-dense masters
# (place-19) raised the global-route overflow after the tree from 216 to 293 and
# left 8,398 router violations after ten rounds against clean-3's 1,861 (run
# clean-4), so neither is used.
export PLACE_DENSITY = 0.55
# The SRAMs take two thirds of the core and all of met1 to met4 above them, so the
# routability mode sees half the tiles overflowed and inflates cells to no purpose.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_IO_PLACEMENT_TCL = $(RAILHEAD_FLOW_DIR)/scripts/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RAILHEAD_FLOW_DIR)/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(RAILHEAD_FLOW_DIR)/scripts/supplies.tcl
export POST_RESIZE_TCL = $(RAILHEAD_FLOW_DIR)/scripts/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(RAILHEAD_FLOW_DIR)/scripts/pre_detail_place.tcl
export RAILHEAD_SCAN_CHAINS = clk_core 7 clk_fabric 1

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.05
# The builder starts at the trunk's end and builds one tree below each clock gate,
# and pre_cts.tcl keeps every gate beside its registers (review finding on the
# tree hanging gates on trunk nets). Its own balancing puts chains of clkbuf_16
# across the instruction band mouth (global-route overflow 271 to 443, runs cts-23
# and cts-24), so it is turned off and clock_taps.tcl balances the branches by
# delay cells. Without non-default rules, because repair after the tree stopped
# on them (ODB-0445). On clean-3's placement this tree gave a clk_core spread of
# 0.55 ns at ss against 2.35, no register clock pin over 150 ps at tt, and 48
# hold buffers against 555, for 391 global-route overflow against 216 (cts-31).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -distance_between_buffers 250 -no_insertion_delay
# A clock gate gets a clone for each further group of its registers, which span at most this, um
export RAILHEAD_GATE_SPAN = 500
# Slew on every clock net at ss with placement parasitics, ns (Floorplan, Clock slew limit)
export RAILHEAD_CLOCK_SLEW = 0.20
# Early branches are delayed to within this of the latest register of their clock, ns
export RAILHEAD_CLOCK_WINDOW = 0.40
export PRE_CTS_TCL = $(RAILHEAD_FLOW_DIR)/scripts/pre_cts.tcl
export POST_CTS_TCL = $(RAILHEAD_FLOW_DIR)/scripts/post_cts.tcl

# ROUTING
# Global routing stops after 15 rounds even with overflow left, so that detailed
# routing and the sign-off report every remaining miss. The router keeps its
# last round, not its best: on clean-10's tree its reports gave 2,048, 381,
# 286, 337, 880 and 614 overflow after 5 to 30 rounds, and it ended at 698 with
# 557 of its report's 714 over macros. Stopped after 15 rounds the same
# database ended at 369 with 141 over macros, and 3.5% less wire (run grt-7).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose -allow_congestion
# The stock repair after global routing is skipped, since the stage runs its own
# script (flow/scripts/global_route.tcl), which repairs there itself.
export SKIP_INCREMENTAL_REPAIR = 1
# Setup margin of the repair after global routing (see global_route.tcl)
export RAILHEAD_GRT_SETUP_MARGIN = 0.25
export PRE_GLOBAL_ROUTE_TCL = $(RAILHEAD_FLOW_DIR)/scripts/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(RAILHEAD_FLOW_DIR)/scripts/antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
# The stock stage repairs antennas after detailed routing and legalizes the diodes
# with every other cell. In run route-7 five of 703 diodes found no site (DPL-0036)
# and the stage stopped after 1 h 42 min of routing. The repair stage puts its
# diodes into free sites instead (antenna_diodes.tcl), and global routing only
# counts the violations (antennas.tcl).
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# Detailed routing ends after 10 rounds in place of the stock 64, and the
# repair stage runs ten more. The router's own schedule in one run took 5 to 10
# minutes a round up to the eighth and 13, 19 and over 27 minutes for the ninth
# to eleventh on twelve threads at 8,000 to 10,000 violations (run clean-4,
# stopped), so twenty rounds would not end within a working session.
export DETAILED_ROUTE_END_ITERATION = 10

