# INTEGRATION NOTES
# doc/integration.rst from the template doc/integration.rst.in, the final database
# and the sign-off reports of one run: make integration-notes RUN=clean-8. With
# REVISION=railhead_eco the figures are the ECO revision's, in
# doc/integration_eco.rst. NOTES_WORK and NOTES_SIGNOFF name the build and
# sign-off folders of a run made elsewhere.
REVISION ?= railhead
NOTES_WORK ?=
NOTES_SIGNOFF ?=
NOTES_OUT_railhead = doc/integration.rst
NOTES_OUT_railhead_eco = doc/integration_eco.rst

.PHONY: integration-notes
integration-notes:
	@test -n "$(RUN)" || { echo "integration-notes: name the run, RUN=NAME"; exit 1; }
	cd $(PROJECT_ROOT) && nice -n 10 $(PYTHON_EXE) scripts/integration_notes.py --run $(RUN) --revision $(REVISION) \
	  --out $(PROJECT_ROOT)/$(NOTES_OUT_$(REVISION)) \
	  $(if $(NOTES_WORK),--work $(NOTES_WORK)) $(if $(NOTES_SIGNOFF),--signoff $(NOTES_SIGNOFF))
