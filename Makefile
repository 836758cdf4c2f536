PROJECT_ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= python3

# The flow's configuration reads the kit's path, so it must reach the flow's own make
export PDK_ROOT FLOW_HOME

# Fixed, so that runs repeat exactly. Detailed routing takes most of the run and
# gets more threads.
NUM_CORES = 8
ROUTE_CORES = 12

# The routed repair mends setup by sizing and hold by buffers, from the routed
# database's extracted parasitics, and routes the changed nets again. On clean-2's
# database (run repair-2) it took setup from -0.88 to -0.42 ns at ss. With setup
# buffers as well, route-13's had fallen to -2.50 ns (repair-1). A hold margin of
# 0.15 ns, against the typical corner's misses that the flow does not time, took
# 572 buffers, still left 0.053 ns on scan paths and failed the padding check
# after legalization (repair-3), so the flow's own margin stays.
ROUTED_REPAIR = 1

FLOW_SDC = $(PROJECT_ROOT)/constraints/func.sdc
WORK = $(PROJECT_ROOT)/build/railhead
STAMPS = $(WORK)/stamps
VIEWS = $(WORK)/views
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
RTL_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
  WORK_HOME=$(WORK) \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  FLOW_SDC=$(abspath $(FLOW_SDC)) \
  RTL_FILES="$(RTL_FILES)" \
  NUM_CORES=$(NUM_CORES)

.PHONY: all synth floorplan place cts route repair final gds ci-flow place-report congestion congestion-check picture density-map macro-views clean-flow FORCE
all: final

# SRAM VIEWS
# The Liberty copies drop the 0.04 ns pin transition limit, which no driver meets at
# the slow corner. The LEF copies give every input a gate area, so the flow repairs
# antennas on nets into the macros.
macro-views: $(foreach sram,$(SRAMS),$(VIEWS)/$(sram).lib $(VIEWS)/$(sram).lef)

$(VIEWS)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib Makefile
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(VIEWS)/%.lef: $(SRAM_DIR)/lef/%.lef Makefile
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# STAGE INPUTS
# Each stage reruns when the content of its inputs changes: the sections of
# flow/config.mk that it reads, its hook scripts and the inputs of the stages before
# it. A stamp is rewritten only when that content differs.
config_section = sed -n '/^\# $(subst _, ,$(1))$$/,/^\# [A-Z ]*$$/p' flow/config.mk | grep -v '^\# [A-Z ]*$$'

INPUTS_synth = $(RTL_FILES) $(FLOW_SDC) $(foreach sram,$(SRAMS),$(VIEWS)/$(sram).lib)
SECTIONS_synth = DESIGN CORNERS SYNTHESIS
INPUTS_floorplan = $(foreach sram,$(SRAMS),$(VIEWS)/$(sram).lef) flow/scripts/scan_replace.tcl flow/scripts/macros.tcl flow/scripts/tapcell.tcl flow/scripts/pdn.tcl
SECTIONS_floorplan = FLOORPLAN
INPUTS_place = flow/scripts/pins.tcl flow/scripts/scan_stitch.tcl flow/scripts/supplies.tcl flow/scripts/place_repair.tcl flow/scripts/pre_detail_place.tcl
SECTIONS_place = PLACEMENT
INPUTS_cts = flow/scripts/tie_padding.tcl flow/scripts/pre_cts.tcl flow/scripts/clock_taps.tcl flow/scripts/post_cts.tcl flow/scripts/clock_pins.tcl
SECTIONS_cts = CLOCK_TREE
INPUTS_route = flow/scripts/global_route.tcl flow/scripts/pre_global_route.tcl flow/scripts/antennas.tcl
SECTIONS_route = ROUTING
CORES_route = ROUTE_CORES=$(ROUTE_CORES)
INPUTS_repair = flow/scripts/eco_route.tcl flow/scripts/routed_repair.tcl flow/scripts/route_more.tcl flow/scripts/antenna_diodes.tcl flow/scripts/long_nets.tcl flow/scripts/long_nets.py
SECTIONS_repair =
CORES_repair = ROUTE_CORES=$(ROUTE_CORES) ROUTED_REPAIR=$(ROUTED_REPAIR)
INPUTS_final =
SECTIONS_final =

PREVIOUS_floorplan = synth
PREVIOUS_place = floorplan
PREVIOUS_cts = place
PREVIOUS_route = cts
PREVIOUS_repair = route
PREVIOUS_final = repair

define stage_inputs
$(STAMPS)/$(1).inputs: $(if $(PREVIOUS_$(1)),$(STAMPS)/$(PREVIOUS_$(1)).inputs) macro-views FORCE
	@mkdir -p $$(@D)
	@{ $(if $(PREVIOUS_$(1)),cat $(STAMPS)/$(PREVIOUS_$(1)).inputs;) \
	   $(if $(strip $(INPUTS_$(1))),sha256sum $(INPUTS_$(1));) \
	   $$(foreach section,$$(SECTIONS_$(1)),$$(call config_section,$$(section));) \
	   echo "NUM_CORES=$(NUM_CORES) FLOW_SDC=$(FLOW_SDC)"; \
	   $(if $(CORES_$(1)),echo "$(CORES_$(1))";) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef
$(foreach stage,synth floorplan place cts route repair final,$(eval $(call stage_inputs,$(stage))))

# STAGES
synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
repair: $(STAMPS)/repair.done
final: $(STAMPS)/final.done

$(STAMPS)/synth.done: $(STAMPS)/synth.inputs
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	$(ORFS) do-yosys-canonicalize do-yosys
	touch $@

# The netlist goes into a database with the LEFs here, so a LEF change reruns no synthesis
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.inputs $(STAMPS)/synth.done
	$(ORFS) do-1_synth do-floorplan
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.inputs $(STAMPS)/floorplan.done
	$(ORFS) do-place
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.inputs $(STAMPS)/place.done
	$(ORFS) do-cts
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.inputs $(STAMPS)/cts.done
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The repair stage goes on with detailed routing on the routed database, then
# mends timing from its extracted parasitics where ROUTED_REPAIR = 1, and puts
# diodes on the nets that break an antenna rule. Nets routed the long way are
# then routed again in guides over their pins. 5_route.odb is first restored
# from the detailed route, so a rerun never repairs its own result, and the
# finish stage reads the repaired one.
RESULTS = $(WORK)/results/sky130hd/railhead/base
ANTENNA_INPUT = $(if $(filter 1,$(ROUTED_REPAIR)),5_4_repair,5_4_more)

$(STAMPS)/repair.done: $(STAMPS)/repair.inputs $(STAMPS)/route.done
	$(ORFS) do-5_route do-5_route.sdc
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/route_more.tcl RUN_LOG_NAME_STEM=5_4_more
ifeq ($(ROUTED_REPAIR),1)
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/routed_repair.tcl RUN_LOG_NAME_STEM=5_4_repair
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_4_repair_route \
	  ECO_ROUTE_INPUT=5_4_repair_grt ECO_ROUTE_OUTPUT=5_4_repair
endif
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/antenna_diodes.tcl RUN_LOG_NAME_STEM=5_4_diodes \
	  ANTENNA_INPUT=$(ANTENNA_INPUT)
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_4_diodes_route \
	  ECO_ROUTE_INPUT=5_4_diodes_placed ECO_ROUTE_OUTPUT=5_4_diodes
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/long_nets.tcl RUN_LOG_NAME_STEM=5_4_long LONG_NETS_INPUT=5_4_diodes
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_4_long_route \
	  ECO_ROUTE_INPUT=5_4_long_placed ECO_ROUTE_OUTPUT=5_4_long
	cp $(RESULTS)/5_4_long.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_4_long.sdc $(RESULTS)/5_route.sdc
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.inputs $(STAMPS)/repair.done
	$(ORFS) do-finish
	touch $@

gds: final
	$(ORFS) do-gds

# CI
# Through global placement, then the checks that must hold before anything else:
# every endpoint constrained, every SDC name found, macros legal, supplies connected.
ci-flow: $(STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks \
	  CHECK_DB=3_3_place_gp.odb

# Timing, cell counts and density of the placed database
place-report: place
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=place_report \
	  REPORT_DB=3_place.odb

# Global route of the placed database, for congestion at the band mouths. The
# router's final table must be in the log, and its total overflow must agree with
# the presence of the congestion report that the region table reads.
LOGS = $(WORK)/logs/sky130hd/railhead/base
REPORTS = $(WORK)/reports/sky130hd/railhead/base
congestion: place
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/congestion.tcl RUN_LOG_NAME_STEM=congestion
	$(MAKE) --no-print-directory congestion-check

congestion-check:
	@awk '/Final congestion report/ {final = 1} \
	  final && $$1 == "Total" {total = $$NF; found = 1} \
	  /^OVERFLOW BY REGION/ {table = 1} \
	  END {if (!found || !table) {print "congestion: no final congestion table or region table in the log"; exit 1} \
	       print "Total overflow at global route: " total; exit (total > 0) ? 10 : 0}' $(LOGS)/congestion.log; \
	status=$$?; \
	if [ $$status -ne 0 ] && [ $$status -ne 10 ]; then exit 1; fi; \
	if [ $$status -eq 10 ] && [ ! -e $(REPORTS)/congestion_place.rpt ]; then echo "congestion: overflow left but no report"; exit 1; fi; \
	if [ $$status -eq 0 ] && [ -e $(REPORTS)/congestion_place.rpt ]; then echo "congestion: no overflow but a report"; exit 1; fi

# Layout picture of a database: make picture DB=3_place
DB = 3_place
picture:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_DB=$(DB).odb PICTURE_DEF=$(WORK)/pictures/$(DB).def
	$(PYTHON_EXE) flow/scripts/render.py $(WORK)/pictures/$(DB).def $(WORK)/pictures/$(DB).png \
	  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  $(foreach sram,$(SRAMS),$(VIEWS)/$(sram).lef)

# Density map of a database, by tiles of 20 um: cell density, signal pins per um2 and,
# given a router report, its violations. make density-map DB=3_place, or with
# MAP_DB=path/5_route.odb VIOLATIONS=path/5_4_diodes_drc.rpt for another build.
MAP_DB = $(RESULTS)/$(DB).odb
MAP_PNG = $(WORK)/pictures/$(notdir $(basename $(MAP_DB)))-density.png
density-map:
	@mkdir -p $(WORK)/pictures
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/density_map.tcl RUN_LOG_NAME_STEM=density_map \
	  MAP_DB=$(abspath $(MAP_DB)) MAP_CELLS=$(WORK)/pictures/map_cells.tsv MAP_BOXES=$(WORK)/pictures/map_boxes.tsv
	$(PYTHON_EXE) flow/scripts/density_map.py $(WORK)/pictures/map_cells.tsv $(WORK)/pictures/map_boxes.tsv \
	  $(MAP_PNG) $(VIOLATIONS)

clean-flow:
	rm -rf $(WORK)

# SIGN-OFF
# The whole run of the sign-off command on the final database and GDS, then the
# project's own checks and the hand-off views with their read-back. The ECO
# revision follows on the base's final database, with its own sign-off, checks
# and views. Open items stand in signoff/pending.
.PHONY: signoff
signoff: gds
	signoff run signoff/railhead.toml; status=$$?; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory -k views; \
	$(MAKE) --no-print-directory views-check || status=1; \
	$(MAKE) --no-print-directory eco || status=1; \
	signoff run signoff/railhead_eco.toml || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory -k views REVISION=railhead_eco; \
	$(MAKE) --no-print-directory views-check REVISION=railhead_eco || status=1; \
	exit $$status

include flow/checks.mk
include flow/eco_function.mk
include flow/views.mk
include flow/eco.mk
include flow/notes.mk
