# ECO REVISION, LAYOUT
# The ECO is a stage on the base revision's final database. Its own build folder
# holds the synthesized netlist of the patched RTL, the stage's databases and, as
# the flow names them, the final database and GDS. ECO_BASE_DB names another base
# database, so the stage can run without rebuilding the base.
ECO_WORK = $(PROJECT_ROOT)/build/railhead_eco
ECO_RESULTS = $(ECO_WORK)/results/sky130hd/railhead/base
ECO_BASE_DB = $(RESULTS)/6_final.odb
ECO_BASE_SDC = $(basename $(ECO_BASE_DB)).sdc
ECO_RTL_FILES = $(patsubst $(PROJECT_ROOT)/rtl/%,$(PROJECT_ROOT)/$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_CORES = 12

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
  WORK_HOME=$(ECO_WORK) \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  FLOW_SDC=$(abspath $(FLOW_SDC)) \
  RTL_FILES="$(ECO_RTL_FILES)" \
  NUM_CORES=$(ECO_CORES)
ECO_RUN = $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts

.PHONY: eco eco-views eco-synth eco-patch eco-signoff eco-checks

eco-views:
	$(MAKE) --no-print-directory macro-views WORK=$(ECO_WORK)

# The flow's own synthesis of the patched RTL
eco-synth: eco-src eco-views
	$(ECO_ORFS) do-yosys-canonicalize do-yosys

# New logic placed, clocked and stitched, and its nets routed globally
eco-patch: eco-synth
	test -f $(ECO_BASE_DB) || { echo "eco: no base database $(ECO_BASE_DB)"; exit 1; }
	cp $(ECO_BASE_DB) $(ECO_RESULTS)/eco_base.odb
	cp $(ECO_BASE_SDC) $(ECO_RESULTS)/eco_base.sdc
	$(ECO_RUN)/eco_stage.tcl RUN_LOG_NAME_STEM=eco_1_patch

# The whole stage. Routing follows the base's repair stage: each detailed route runs
# in sessions of its own (eco_route.tcl), the repair buffers and sizes only on the
# ECO's own nets and cells from extracted parasitics, and antenna diodes go into
# free sites. The
# result becomes the ECO folder's 5_route.odb, from which the flow's own finish and
# GDS steps write 6_final.odb and 6_final.gds. The repair runs twice, because the
# router takes the ECO's nets around the congested channel between the register
# file copies: in eco-4 three of them came out over 4 mm long for 0.6 to 0.9 mm
# between their pins, and setup fell from -1.24 ns after the first repair to
# -5.83 ns at ss.
eco: eco-patch
	$(ECO_RUN)/eco_route.tcl RUN_LOG_NAME_STEM=eco_2_route \
	  ECO_ROUTE_INPUT=eco_patch ECO_ROUTE_OUTPUT=eco_route DETAILED_ROUTE_END_ITERATION=10
	$(ECO_RUN)/eco_repair.tcl RUN_LOG_NAME_STEM=eco_3_repair \
	  ECO_REPAIR_INPUT=eco_route ECO_REPAIR_OUTPUT=eco_repair_grt
	$(ECO_RUN)/eco_route.tcl RUN_LOG_NAME_STEM=eco_4_repair_route \
	  ECO_ROUTE_INPUT=eco_repair_grt ECO_ROUTE_OUTPUT=eco_repair DETAILED_ROUTE_END_ITERATION=10
	$(ECO_RUN)/eco_repair.tcl RUN_LOG_NAME_STEM=eco_5_repair \
	  ECO_REPAIR_INPUT=eco_repair ECO_REPAIR_OUTPUT=eco_repair2_grt
	$(ECO_RUN)/eco_route.tcl RUN_LOG_NAME_STEM=eco_6_repair_route \
	  ECO_ROUTE_INPUT=eco_repair2_grt ECO_ROUTE_OUTPUT=eco_repair2 DETAILED_ROUTE_END_ITERATION=10
	$(ECO_RUN)/antenna_diodes.tcl RUN_LOG_NAME_STEM=eco_7_diodes ANTENNA_INPUT=eco_repair2
	$(ECO_RUN)/eco_route.tcl RUN_LOG_NAME_STEM=eco_8_diodes_route \
	  ECO_ROUTE_INPUT=5_4_diodes_placed ECO_ROUTE_OUTPUT=5_4_diodes DETAILED_ROUTE_END_ITERATION=10
	cp $(ECO_RESULTS)/5_4_diodes.odb $(ECO_RESULTS)/5_route.odb
	cp $(ECO_RESULTS)/5_4_diodes.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds
	$(ECO_RUN)/eco_report.tcl RUN_LOG_NAME_STEM=eco_9_report

# SIGN-OFF AND CHECKS
eco-signoff:
	signoff run signoff/railhead_eco.toml

ECO_CHECK_DB = $(ECO_RESULTS)/6_final.odb
eco-checks:
	status=0; \
	$(MAKE) --no-print-directory check-scan CHECK_ARGS="--db $(ECO_CHECK_DB) --work build/checks/eco_scan" || status=1; \
	$(MAKE) --no-print-directory check-xprop CHECK_ARGS="--netlist $(ECO_RESULTS)/6_final.v --work build/checks/eco_xprop" || status=1; \
	$(MAKE) --no-print-directory check-macro-pins CHECK_ARGS="--db $(ECO_CHECK_DB) --work build/checks/eco_macro_pins" || status=1; \
	$(MAKE) --no-print-directory check-clocks CHECK_ARGS="--db $(ECO_CHECK_DB) --work build/checks/eco_clocks" || status=1; \
	$(MAKE) --no-print-directory check-cells CHECK_ARGS="--netlist $(ECO_RESULTS)/1_2_yosys.v --work build/checks/eco_cells" || status=1; \
	$(MAKE) --no-print-directory eco-check-sram-pins || status=1; \
	$(MAKE) --no-print-directory eco-check-rtl-drivers || status=1; \
	$(MAKE) --no-print-directory check-drc-windows CHECK_ARGS="--gds $(ECO_RESULTS)/6_final.gds --work build/checks/eco_drc_windows" || status=1; \
	exit $$status
