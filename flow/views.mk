# HAND-OFF VIEWS
# The chip team's views of one revision, built from its final database and GDS.
# REVISION picks the revision (railhead or railhead_eco), and HANDOFF_WORK the
# build folder that holds its database, so the views of another build come from
# make views HANDOFF_WORK=/path/to/build/railhead.
REVISION = railhead
HANDOFF_WORK = $(PROJECT_ROOT)/build/$(REVISION)
HANDOFF_ODB = $(HANDOFF_WORK)/results/sky130hd/railhead/base/6_final.odb
HANDOFF_GDS = $(HANDOFF_WORK)/results/sky130hd/railhead/base/6_final.gds
HANDOFF = $(PROJECT_ROOT)/build/handoff/$(REVISION)
HANDOFF_LOGS = $(PROJECT_ROOT)/build/handoff/logs/$(REVISION)
HANDOFF_STEM = $(HANDOFF)/$(REVISION)

# CORNERS AND MODES
# Timing models at the slow and fast corners, parasitics and constraints at all three
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODEL_CORNERS = ss_100C_1v60 ff_n40C_1v95
HANDOFF_MODES = func shift
HANDOFF_RC_ss_100C_1v60 = max
HANDOFF_RC_tt_025C_1v80 = nom
HANDOFF_RC_ff_n40C_1v95 = min

# The SRAMs have a typical view only, read at every corner with the SDC's derate
HANDOFF_STDCELL_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
HANDOFF_SRAM_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib)
corner_libs = $(HANDOFF_STDCELL_DIR)/sky130_fd_sc_hd__$(1).lib $(HANDOFF_SRAM_LIBS)
rc_rules = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(HANDOFF_RC_$(1)).calibre

HANDOFF_VIEWS = $(HANDOFF_STEM).gds $(HANDOFF_STEM).lef $(HANDOFF_STEM).v $(HANDOFF_STEM).pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STEM)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STEM)_$(mode)_$(corner).sdc)) \
  $(foreach corner,$(HANDOFF_MODEL_CORNERS),$(HANDOFF_STEM)_$(corner).lib)

# Each session writes its own log. A failed session removes what it wrote, so a
# view is either whole or missing.
HANDOFF_OPENROAD = nice -n 10 openroad -no_init -no_splash -threads 1 -exit
define handoff_session
@mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
env HANDOFF_ODB=$(HANDOFF_ODB) $(2) $(HANDOFF_OPENROAD) $(PROJECT_ROOT)/flow/scripts/$(1) \
  > $(HANDOFF_LOGS)/$(3).log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/$(3).log; rm -f $(4); exit 1; }
endef

.PHONY: views views-check
views: $(HANDOFF_VIEWS)

$(HANDOFF_STEM).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_STEM).lef $(HANDOFF_STEM).v $(HANDOFF_STEM).pg.v &: $(HANDOFF_ODB) flow/scripts/views_layout.tcl
	$(call handoff_session,views_layout.tcl,HANDOFF_STEM=$(HANDOFF_STEM),layout,$(HANDOFF_STEM).lef $(HANDOFF_STEM).v $(HANDOFF_STEM).pg.v)

$(HANDOFF_STEM)_%.spef: $(HANDOFF_ODB) flow/scripts/views_spef.tcl
	$(call handoff_session,views_spef.tcl,HANDOFF_RULES=$(call rc_rules,$*) HANDOFF_SPEF=$@,spef_$*,$@)

define mode_sdc
$(HANDOFF_STEM)_$(1)_$(2).sdc: $(HANDOFF_STEM)_$(2).spef constraints/$(1).sdc flow/scripts/views_sdc.tcl
	$$(call handoff_session,views_sdc.tcl,HANDOFF_LIBS="$(call corner_libs,$(2))" HANDOFF_SPEF=$(HANDOFF_STEM)_$(2).spef \
	  HANDOFF_MODE_SDC=$(PROJECT_ROOT)/constraints/$(1).sdc HANDOFF_SDC=$$@,sdc_$(1)_$(2),$$@)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call mode_sdc,$(mode),$(corner)))))

# Models are of the functional mode, each written in a session of its own corner
$(HANDOFF_STEM)_%.lib: $(HANDOFF_STEM)_%.spef $(HANDOFF_STEM)_func_%.sdc flow/scripts/views_model.tcl
	$(call handoff_session,views_model.tcl,HANDOFF_LIBS="$(call corner_libs,$*)" HANDOFF_SPEF=$(HANDOFF_STEM)_$*.spef \
	  HANDOFF_SDC=$(HANDOFF_STEM)_func_$*.sdc HANDOFF_MODEL_SDC=$(HANDOFF_LOGS)/model_$*.sdc \
	  HANDOFF_LIBRARY=$(REVISION)_$* HANDOFF_LIB=$@,model_$*,$@)

# READ-BACK
# Every view is read by the tool that consumes it and held to the database. The
# check reads whatever lies in HANDOFF and rebuilds nothing, so a missing view fails.
views-check:
	@mkdir -p $(HANDOFF_LOGS)
	nice -n 10 $(PYTHON_EXE) flow/scripts/views_check.py --name $(REVISION) --views $(HANDOFF) \
	  --odb $(HANDOFF_ODB) --logs $(HANDOFF_LOGS) --jobs 2
