# ----------------------------------------------------------------------------
# compact.mk  release 3.0: the 850 MHz block in a smaller outline
# ----------------------------------------------------------------------------
#
# The sources are release 1.1's (1.0 with eco/eco1.patch), copied under
# build/compact/src. The whole flow of this Makefile, with the spare stage of
# the 2.1 base, runs in that folder, which holds links to the flow, scripts,
# tools, macros and the kit, its own constraints, and a build link to itself.
# Its settings by stage are flow/compact.tcl.

.PHONY: compact-src compact-synth compact-place compact-route-global compact-final compact-views \
        compact-floorplan-check compact-early compact-function compact-ci compact-checks \
        compact-paths compact-picture compact-survey compact-spare-access compact-spare-access-bad \
        compact-spare-picture compact-floorplan-check-bad

COMPACT          := $(BUILD)/compact
COMPACT_SRC      := $(COMPACT)/src
COMPACT_DESIGN   := $(COMPACT)/design.json
COMPACT_PATCHES  := eco/eco1.patch
COMPACT_SETTINGS := flow/compact.tcl
COMPACT_LINKS    := flow scripts tools macros
COMPACT_FINAL    := $(COMPACT)/final
COMPACT_NET      := $(COMPACT_FINAL)/$(TOP).v
COMPACT_CONFIG   := signoff/$(TOP)_compact.toml

# The kit is 1.0's and is never rebuilt from the derivative's folder
COMPACT_MAKE = $(MAKE) --no-print-directory -C $(COMPACT) -f $(CURDIR)/Makefile -o build/kit/kit.tcl \
	DESIGN_JSON=local.json CELL_FLAVOURS="R L" VARIANT_SETTINGS=$(COMPACT_SETTINGS) \
	PLACED_FROM=build/spares/$(TOP).odb

COMPACT_CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --def $(COMPACT)/place_detail/$(TOP).def \
	--settings flow/settings.tcl --settings $(COMPACT_SETTINGS) --lef $(BUILD)/kit/tech.lef --kit $(KIT_OUT)

# ============================================================================
# Patched copy
# ============================================================================

compact-src: $(COMPACT_DESIGN)

$(STAMPS)/compact_src: FORCE
	$(call stamp,$(COMPACT_PATCHES) eco/design_json.py $(RTL_FILES) $(SDC),compact)

$(COMPACT_DESIGN): $(STAMPS)/compact_src $(KIT_OUT)
	@rm -rf $(COMPACT_SRC) && mkdir -p $(COMPACT_SRC)
	@cp -r rtl constraints design.json $(COMPACT_SRC)/
	@for patch in $(COMPACT_PATCHES); do patch -p1 -s -d $(COMPACT_SRC) < $$patch || exit 1; done
	@for entry in $(COMPACT_LINKS); do ln -sfn $(CURDIR)/$$entry $(COMPACT)/$$entry; done
	@ln -sfn $(CURDIR)/$(BUILD)/kit $(COMPACT)/kit
	@ln -sfn src/constraints $(COMPACT)/constraints
	@ln -sfn . $(COMPACT)/build
	$(PYTHON) eco/design_json.py --copy $(COMPACT_SRC) --out $@ --local $(COMPACT)/local.json

# ============================================================================
# Flow stages in the derivative's folder
# ============================================================================

compact-synth: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) synth

compact-place: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) $(BUILD)/place/$(TOP).def $(BUILD)/place_detail/$(TOP).def

compact-route-global: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) route_global

compact-final: $(COMPACT_DESIGN)
	$(COMPACT_MAKE) final

compact-views: compact-final

# ============================================================================
# Floorplan check and early sign-off
# ============================================================================

compact-floorplan-check: compact-place
	$(COMPACT_CHECK_FLOORPLAN)

# A copy of the placed DEF with a stacked macro 1 um off its column, a stream
# pin one track off the pitch and the north VDD stripe taken out, which must
# fail on exactly those three items
COMPACT_BAD_DEF := $(COMPACT)/checks/bad_floorplan.def

compact-floorplan-check-bad: compact-place
	@mkdir -p $(COMPACT)/checks
	$(PYTHON) scripts/floorplan_bad_case.py --def $(COMPACT)/place_detail/$(TOP).def \
		--macro 'u_lookup.g_policy_bank\[1\].u_policy_ram.g_macro.u_macro' --pin 's_axis_tdata[100]' \
		--out $(COMPACT_BAD_DEF)
	@$(PYTHON) scripts/check_floorplan.py --def $(COMPACT_BAD_DEF) --settings flow/settings.tcl \
		--settings $(COMPACT_SETTINGS) --lef $(BUILD)/kit/tech.lef --kit $(KIT_OUT) > $(COMPACT)/checks/bad_floorplan.log; \
	grep "FAIL" $(COMPACT)/checks/bad_floorplan.log; \
	if grep -q "^check_floorplan: 3 failures" $(COMPACT)/checks/bad_floorplan.log \
			&& grep -q "FAIL P1 .* below the macro above it" $(COMPACT)/checks/bad_floorplan.log \
			&& grep -q "FAIL south pins at" $(COMPACT)/checks/bad_floorplan.log \
			&& grep -q "FAIL VDD M6 stripes" $(COMPACT)/checks/bad_floorplan.log; then \
		echo "check_floorplan: the broken copy fails on its three faults, as it must"; \
	else \
		echo "check_floorplan: the broken copy did not fail as it must"; exit 1; \
	fi

compact-early: compact-place
	$(SIGNOFF) run $(COMPACT_CONFIG) --early $(COMPACT)/place/$(TOP).def --out $(BUILD)/signoff/compact_early

# ============================================================================
# Function and continuous integration
# ============================================================================

compact-function: $(COMPACT_DESIGN)
	$(SIGNOFF) run $(COMPACT_CONFIG) --only lock,design,bench -j 8 --out $(BUILD)/signoff/compact_function

compact-ci: compact-floorplan-check compact-early

# ============================================================================
# Own checks
# ============================================================================

# The pin order keeps 1.1's names and edges in 1.1's order, while the places
# are new; the abstract's pins are checked against the pin order by the view
# checks of the final stage.
COMPACT_CHECKS := $(COMPACT)/checks
COMPACT_BASE   ?= $(ECO1_FINAL)

compact-checks: SHELL := /bin/bash
compact-checks: compact-final
	@mkdir -p $(COMPACT_CHECKS); status=0; \
	$(PYTHON) scripts/xcheck_reset.py --rtl --design $(COMPACT_DESIGN) --netlist $(COMPACT)/synth/$(TOP).v \
		--netlist $(COMPACT_NET) --work $(COMPACT_CHECKS)/xcheck_reset || status=1; \
	$(PYTHON) scripts/scan_shift.py --netlist $(COMPACT_NET) --chains $(COMPACT)/place/chains.txt \
		--work $(COMPACT_CHECKS)/scan_shift || status=1; \
	$(PYTHON) scripts/slvt_share.py --netlist $(COMPACT_NET) || status=1; \
	$(PYTHON_EXE) scripts/gds_layers.py --gds $(COMPACT_FINAL)/$(TOP).gds || status=1; \
	$(PYTHON) scripts/strap_share.py --def $(COMPACT_FINAL)/$(TOP).def --lef $(BUILD)/kit/tech.lef || status=1; \
	$(COMPACT_CHECK_FLOORPLAN) || status=1; \
	$(PYTHON) scripts/reset_reach.py --netlist $(COMPACT_NET) || status=1; \
	$(PYTHON) scripts/spare_reach.py --def $(COMPACT_FINAL)/$(TOP).def --kit $(KIT_OUT) --max-um 32 || status=1; \
	if $(PYTHON) scripts/spare_reach.py --def $(GE1_FINAL)/$(TOP).def --kit $(KIT_OUT) --flavours "R L SL" \
			--max-um 32 > $(COMPACT_CHECKS)/spare_reach_2.1.log 2>&1; then \
		echo "spare_reach: 2.1's layout passed, the check cannot fail"; status=1; \
	elif grep -Eq '^CHECK spare_reach FAIL [0-9]+ logic cells, .* [1-9][0-9]* beyond' $(COMPACT_CHECKS)/spare_reach_2.1.log; then \
		tail -n 1 $(COMPACT_CHECKS)/spare_reach_2.1.log; echo "spare_reach: 2.1's layout fails, as it must"; \
	else \
		tail -n 3 $(COMPACT_CHECKS)/spare_reach_2.1.log; echo "spare_reach: 2.1's layout ended without a verdict"; status=1; \
	fi; \
	if cmp -s <(awk '{print $$1, $$2}' $(COMPACT_BASE)/views/pin_order.txt) \
			<(awk '{print $$1, $$2}' $(COMPACT_FINAL)/views/pin_order.txt); then \
		echo "views: pin_order.txt of 3.0 holds the pins and edges of 1.1 in 1.1's order"; \
	else \
		echo "views: pin_order.txt of 3.0 differs from 1.1's in its pins, edges or order"; status=1; \
	fi; \
	$(MAKE) --no-print-directory -o compact-final compact-spare-access compact-spare-access-bad compact-spare-picture || status=1; \
	exit $$status

# ============================================================================
# Spares
# ============================================================================

# Every pin of every spare routed on a copy of the final database, and the
# same with one group covered on M1 to M3, which must fail
COMPACT_ACCESS_RUN = cd $(COMPACT) && VARIANT_SETTINGS=$(COMPACT_SETTINGS) $(1) \
	$(call pnr_stage,flow/spare_access.tcl,spare_access/$(2).log) > /dev/null

compact-spare-access: compact-final
	@mkdir -p $(COMPACT)/spare_access
	@$(call COMPACT_ACCESS_RUN,,access) || { tail -5 $(COMPACT)/spare_access/access.log; exit 1; }
	@grep "^CHECK spare_access" $(COMPACT)/spare_access/access.log

compact-spare-access-bad: compact-final
	@mkdir -p $(COMPACT)/spare_access
	@if ($(call COMPACT_ACCESS_RUN,SPARE_ACCESS_BLOCK=spare_05_2,blocked)); then \
		echo "spare_access: a covered group routed, the test cannot fail"; exit 1; \
	elif grep "^CHECK spare_access FAIL" $(COMPACT)/spare_access/blocked.log; then \
		echo "spare_access: the covered group fails, as it must"; \
	else \
		tail -5 $(COMPACT)/spare_access/blocked.log; echo "spare_access: the covered run ended without a verdict"; exit 1; \
	fi

# The spare groups of the final layout, for the README
compact-spare-picture: compact-final $(KIT_OUT)
	$(PYTHON_EXE) scripts/spare_map.py --def $(COMPACT_FINAL)/$(TOP).def --kit $(KIT_OUT) --title "3.0" \
		--out $(COMPACT_CHECKS)/spare_map.png
	convert $(COMPACT_CHECKS)/spare_map.png -trim -bordercolor white -border 10 -colors 16 PNG8:doc/layout_compact_spare.png

# ============================================================================
# Judging a floorplan
# ============================================================================

# Setup endpoints by class on the final database, every endpoint within
# 100 ps of failing
compact-paths: compact-final
	$(call path_classes,$(COMPACT),$(CURDIR)/$(COMPACT_SRC)/constraints/func.sdc,$(CURDIR)/$(COMPACT_CHECKS)/paths_SS,100)

# Area, density, routing and bus survey of the final database
compact-survey: compact-final
	@mkdir -p $(COMPACT_CHECKS)/survey
	cd $(COMPACT) && VARIANT_SETTINGS=$(COMPACT_SETTINGS) SURVEY_DB=final/$(TOP).odb \
		SURVEY_SDC=src/constraints/func.sdc SURVEY_SPEF=final/views/$(TOP)_SS.spef \
		SURVEY_OUT=$(CURDIR)/$(COMPACT_CHECKS)/survey/tables \
		$(call pnr_stage,flow/area_survey.tcl,$(CURDIR)/$(COMPACT_CHECKS)/survey/area_survey.log) > /dev/null \
		|| { tail -20 $(COMPACT_CHECKS)/survey/area_survey.log; exit 1; }
	$(PYTHON) scripts/area_survey.py --tables $(COMPACT_CHECKS)/survey/tables \
		--global-log $(COMPACT)/route_global/route_global.log \
		--congestion $(COMPACT)/route_global/congestion.rpt > $(COMPACT_CHECKS)/survey/survey.md

# The README's picture, scaled down from that of the final layout
compact-picture: compact-final
	convert $(COMPACT_FINAL)/views/layout.png -resize 900x -colors 64 PNG8:doc/layout_compact.png
