# ----------------------------------------------------------------------------
# grade_spare.mk  the 1 GHz grade laid out with spare cells
# ----------------------------------------------------------------------------
#
# The spare base is release 2.0's flow on 2.0's sources, in a folder of its
# own, with the spare cell stage between stitching and legalization. Its
# settings are flow/grade_1ghz_spare.tcl on top of the grade's. Release 2.0's
# folder, database and views are not touched.

.PHONY: spare-src spare-place spare-final spare-checks spare-picture spare-paths spare-access spare-access-bad \
        spare-flop-trial spare-flop-trial-bad spare-detour-trial spare-terms

SPARE          := $(BUILD)/grade_1ghz_spare
SPARE_SETTINGS := flow/grade_1ghz_spare.tcl
SPARE_FINAL    := $(SPARE)/final
SPARE_NET      := $(SPARE_FINAL)/$(TOP).v
SPARE_LINKS    := flow scripts tools macros

SPARE_MAKE = $(MAKE) --no-print-directory -C $(SPARE) -f $(CURDIR)/Makefile -o build/kit/kit.tcl \
	DESIGN_JSON=local.json CELL_FLAVOURS="R L SL" VARIANT_SETTINGS=$(SPARE_SETTINGS) \
	VARIANT_BASE_SETTINGS=$(GRADE_SETTINGS) PLACED_FROM=build/spares/$(TOP).odb

# ============================================================================
# Folder on the grade's sources
# ============================================================================

spare-src: $(SPARE)/local.json

$(SPARE)/local.json: $(GRADE_DESIGN)
	@mkdir -p $(SPARE)
	@for entry in $(SPARE_LINKS); do ln -sfn $(CURDIR)/$$entry $(SPARE)/$$entry; done
	@ln -sfn $(CURDIR)/$(BUILD)/kit $(SPARE)/kit
	@ln -sfn $(CURDIR)/$(GRADE_SRC) $(SPARE)/src
	@ln -sfn src/constraints $(SPARE)/constraints
	@ln -sfn . $(SPARE)/build
	cp $(GRADE)/local.json $@

# ============================================================================
# Flow stages in the base's folder
# ============================================================================

spare-place: $(SPARE)/local.json
	$(SPARE_MAKE) $(BUILD)/place/$(TOP).def $(BUILD)/place_detail/$(TOP).def

spare-final: $(SPARE)/local.json
	$(SPARE_MAKE) final

# The base's final database alone, the start of 2.1's fix
$(SPARE_FINAL)/$(TOP).odb: $(SPARE)/local.json FORCE
	$(SPARE_MAKE) $(BUILD)/final/$(TOP).odb

# ============================================================================
# Own checks of the base
# ============================================================================

# The stages ahead of the spares are 2.0's, so their databases must be 2.0's
# (after make spare-final and grade-final)
spare-checks: SHELL := /bin/bash
spare-checks: $(SPARE)/local.json
	@status=0; \
	for stage in synth/$(TOP).v floorplan/$(TOP).odb place_global/$(TOP).odb scan_stitch/$(TOP).odb; do \
		if cmp -s $(GRADE)/$$stage $(SPARE)/$$stage; then \
			echo "spares: $$stage of the base equals that of 2.0"; \
		else \
			echo "spares: $$stage of the base differs from that of 2.0"; status=1; \
		fi; \
	done; \
	$(PYTHON) scripts/slvt_share.py --netlist $(SPARE_NET) || status=1; \
	$(PYTHON) scripts/check_floorplan.py --def $(SPARE)/place_detail/$(TOP).def \
		--settings flow/settings.tcl --settings $(GRADE_SETTINGS) --lef $(BUILD)/kit/tech.lef --kit $(KIT_OUT) || status=1; \
	exit $$status

# The spare groups of 2.1's final layout and the spares that its fix uses,
# for the README
spare-picture: $(KIT_OUT)
	$(PYTHON_EXE) scripts/spare_map.py --def $(GE1_FINAL)/$(TOP).def --kit $(KIT_OUT) --title "2.1" \
		--out $(SPARE)/spare_map.png
	convert $(SPARE)/spare_map.png -trim -bordercolor white -border 10 -colors 16 PNG8:doc/layout_1ghz_spare.png

# Setup endpoints by class at 1 GHz on the base, every endpoint within 100 ps
# of failing, as for 2.0 (after make spare-final)
spare-paths: $(SPARE)/local.json
	$(call path_classes,$(SPARE),$(CURDIR)/$(GRADE_SRC)/constraints/func.sdc,$(CURDIR)/$(SPARE)/checks/paths_SS,100)

# Setup path terms of 2.0 and the base on sign-off's parasitics, the worst 50
# endpoints of each timed in both (after make signoff and the base's own
# sign-off run into build/signoff/spare)
TERMS_DIR ?= $(CURDIR)/$(SPARE)/checks/terms

define path_terms
	cd $(1) && TERMS_DB=final/$(TOP).odb TERMS_SDC=$(CURDIR)/$(GRADE_SRC)/constraints/func.sdc \
		TERMS_SPEF=$(CURDIR)/$(BUILD)/signoff/$(2)/parasitics/SS.spef TERMS_ENDPOINTS=$(3) TERMS_OUT=$(4) \
		$(call pnr_stage,flow/path_terms.tcl,$(4).log) > /dev/null || { tail -20 $(4).log; exit 1; }
endef

spare-terms: $(SPARE)/local.json
	@mkdir -p $(TERMS_DIR)
	$(call path_terms,$(GRADE),grade,,$(TERMS_DIR)/grade_worst)
	$(call path_terms,$(SPARE),spare,,$(TERMS_DIR)/base_worst)
	sort -u $(TERMS_DIR)/grade_worst.endpoints $(TERMS_DIR)/base_worst.endpoints > $(TERMS_DIR)/endpoints.txt
	$(call path_terms,$(GRADE),grade,$(TERMS_DIR)/endpoints.txt,$(TERMS_DIR)/grade)
	$(call path_terms,$(SPARE),spare,$(TERMS_DIR)/endpoints.txt,$(TERMS_DIR)/base)
	$(PYTHON) scripts/path_terms.py $(TERMS_DIR)/grade $(TERMS_DIR)/base --labels 2.0,base --paths \
		| tee $(TERMS_DIR)/compare.txt
	$(PYTHON) scripts/path_classes.py $(TERMS_DIR)/base.near | tee $(TERMS_DIR)/base.classes
	$(PYTHON) scripts/cell_compare.py $(GRADE)/final/$(TOP).def $(SPARE_FINAL)/$(TOP).def --labels 2.0,base \
		| tee $(TERMS_DIR)/cells.txt

# Every pin of every spare routed on a copy of the base's final database,
# and the same with one group covered on M1 to M3, which must fail (after
# make spare-final)
SPARE_ACCESS_RUN = cd $(SPARE) && VARIANT_SETTINGS=$(GRADE_SETTINGS) $(1) \
	$(call pnr_stage,flow/spare_access.tcl,spare_access/$(2).log) > /dev/null

spare-access: $(SPARE)/local.json
	@mkdir -p $(SPARE)/spare_access
	@$(call SPARE_ACCESS_RUN,,access) || { tail -5 $(SPARE)/spare_access/access.log; exit 1; }
	@grep "^CHECK spare_access" $(SPARE)/spare_access/access.log

spare-access-bad: $(SPARE)/local.json
	@mkdir -p $(SPARE)/spare_access
	@if ($(call SPARE_ACCESS_RUN,SPARE_ACCESS_BLOCK=spare_05_2,blocked)); then \
		echo "spare_access: a covered group routed, the test cannot fail"; exit 1; \
	elif grep "^CHECK spare_access FAIL" $(SPARE)/spare_access/blocked.log; then \
		echo "spare_access: the covered group fails, as it must"; \
	else \
		tail -5 $(SPARE)/spare_access/blocked.log; echo "spare_access: the covered run ended without a verdict"; exit 1; \
	fi

# Every spare flop clocked from the nearest leaf of clk on a copy of the
# base's final database, with timing, slew and routing judged (after make
# spare-final)
spare-flop-trial: $(SPARE)/local.json
	@mkdir -p $(SPARE)/spare_flop_trial
	@cd $(SPARE) && VARIANT_SETTINGS=$(GRADE_SETTINGS) \
		$(call pnr_stage,flow/spare_flop_trial.tcl,spare_flop_trial/trial.log) > /dev/null; \
		status=$$?; grep "^spare_flop_trial: [ab]\|^CHECK spare_flop_trial" spare_flop_trial/trial.log \
		|| tail -5 spare_flop_trial/trial.log; exit $$status

spare-flop-trial-bad: $(SPARE)/local.json
	@mkdir -p $(SPARE)/spare_flop_trial
	@if (cd $(SPARE) && SPARE_FLOP_LEAF=farthest VARIANT_SETTINGS=$(GRADE_SETTINGS) \
		$(call pnr_stage,flow/spare_flop_trial.tcl,spare_flop_trial/farthest.log) > /dev/null); then \
		echo "spare_flop_trial: the farthest leaves passed, the trial cannot fail"; exit 1; \
	elif grep "^CHECK spare_flop_trial FAIL" $(SPARE)/spare_flop_trial/farthest.log; then \
		echo "spare_flop_trial: the farthest leaves fail, as they must"; \
	else \
		tail -5 $(SPARE)/spare_flop_trial/farthest.log; echo "spare_flop_trial: the bad run ended without a verdict"; exit 1; \
	fi

# Slack lost at SS through each group's INVx1 pair put in front of one flop,
# against the pitch derivation (a study, after make spare-final)
spare-detour-trial: $(SPARE)/local.json
	@mkdir -p $(SPARE)/spare_detour_trial
	@cd $(SPARE) && VARIANT_SETTINGS=$(GRADE_SETTINGS) \
		$(call pnr_stage,flow/spare_detour_trial.tcl,spare_detour_trial/trial.log) > /dev/null; \
		status=$$?; grep "^spare_detour_trial" spare_detour_trial/trial.log || tail -5 spare_detour_trial/trial.log; \
		exit $$status
