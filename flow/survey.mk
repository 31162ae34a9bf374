# ----------------------------------------------------------------------------
# survey.mk  area survey of the routed 1.1 database
# ----------------------------------------------------------------------------

.PHONY: area-survey

SURVEY_DIR ?= $(ECO1)/survey
SURVEY_ABS  = $(abspath $(SURVEY_DIR))

# The survey reads the 1.1 database as it stands. It has no layout
# prerequisites, so that a changed input never starts a rebuild of 1.1.
area-survey:
	@mkdir -p $(SURVEY_DIR)
	cd $(ECO1) && SURVEY_DB=final/$(TOP).odb SURVEY_SDC=src/constraints/func.sdc \
		SURVEY_SPEF=final/views/$(TOP)_SS.spef SURVEY_OUT=$(SURVEY_ABS)/tables \
		$(call pnr_stage,flow/area_survey.tcl,$(SURVEY_ABS)/area_survey.log) > /dev/null \
		|| { tail -20 $(SURVEY_ABS)/area_survey.log; exit 1; }
	$(PYTHON) scripts/area_survey.py --tables $(SURVEY_DIR)/tables \
		--global-log $(BUILD)/route_global/route_global.log \
		--congestion $(BUILD)/route_global/congestion.rpt > $(SURVEY_DIR)/survey.md
	@echo "area-survey: $(SURVEY_DIR)/survey.md"
