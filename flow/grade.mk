# ----------------------------------------------------------------------------
# grade.mk  release 2.0: the 1 GHz speed grade
# ----------------------------------------------------------------------------
#
# The grade's sources are release 1.1's (1.0 with eco/eco1.patch) with
# eco/grade_1ghz.patch on top, copied under build/grade_1ghz/src. The whole
# flow of this Makefile then runs in that folder, which holds links to the
# flow, scripts, tools, macros and the kit, its own constraints, and a build
# link to itself. Its settings by stage are flow/grade_1ghz.tcl.

.PHONY: grade-src grade-synth grade-place grade-final grade-views grade-checks grade-early \
        grade-floorplan-check grade-function grade-ci grade-paths grade-paths-1.1 grade-picture \
        grade-congestion-map dump-check

GRADE          := $(BUILD)/grade_1ghz
GRADE_SRC      := $(GRADE)/src
GRADE_DESIGN   := $(GRADE)/design.json
GRADE_PATCHES  := eco/eco1.patch eco/grade_1ghz.patch
GRADE_SETTINGS := flow/grade_1ghz.tcl
GRADE_LINKS    := flow scripts tools macros
GRADE_FINAL    := $(GRADE)/final
GRADE_NET      := $(GRADE_FINAL)/$(TOP).v
GRADE_CONFIG   := signoff/$(TOP)_1ghz.toml

# The kit is 1.0's and is never rebuilt from the grade's folder
GRADE_MAKE = VARIANT_SETTINGS=$(GRADE_SETTINGS) $(MAKE) --no-print-directory -C $(GRADE) \
	-f $(CURDIR)/Makefile -o build/kit/kit.tcl DESIGN_JSON=local.json CELL_FLAVOURS="R L SL" \
	VARIANT_SETTINGS=$(GRADE_SETTINGS)

# ============================================================================
# Patched copy
# ============================================================================

grade-src: $(GRADE_DESIGN)

$(STAMPS)/grade_src: FORCE
	$(call stamp,$(GRADE_PATCHES) eco/design_json.py $(RTL_FILES) $(SDC),grade)

$(GRADE_DESIGN): $(STAMPS)/grade_src $(KIT_OUT)
	@rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	@cp -r rtl constraints design.json $(GRADE_SRC)/
	@for patch in $(GRADE_PATCHES); do patch -p1 -s -d $(GRADE_SRC) < $$patch || exit 1; done
	@for entry in $(GRADE_LINKS); do ln -sfn $(CURDIR)/$$entry $(GRADE)/$$entry; done
	@ln -sfn $(CURDIR)/$(BUILD)/kit $(GRADE)/kit
	@ln -sfn src/constraints $(GRADE)/constraints
	@ln -sfn . $(GRADE)/build
	$(PYTHON) eco/design_json.py --copy $(GRADE_SRC) --out $@ --local $(GRADE)/local.json

# ============================================================================
# Flow stages in the grade's folder
# ============================================================================

grade-synth: $(GRADE_DESIGN)
	$(GRADE_MAKE) synth

grade-place: $(GRADE_DESIGN)
	$(GRADE_MAKE) $(BUILD)/place/$(TOP).def $(BUILD)/place_detail/$(TOP).def

grade-final: $(GRADE_DESIGN)
	$(GRADE_MAKE) final

grade-views: grade-final

# ============================================================================
# Own checks
# ============================================================================

GRADE_CHECKS := $(GRADE)/checks
GRADE_BASE   ?= $(FINAL)

grade-floorplan-check: grade-place
	$(PYTHON) scripts/check_floorplan.py --def $(GRADE)/place_detail/$(TOP).def \
		--settings flow/settings.tcl --settings $(GRADE_SETTINGS) --lef $(BUILD)/kit/tech.lef --kit $(KIT_OUT)

grade-early: grade-place
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(GRADE)/place/$(TOP).def --out $(BUILD)/signoff/grade_early

# The abstract's outline and pins and the pin order must equal 1.0's. The
# obstructions differ, since they also name the SLVT implant layers.
LEF_OBS := /^  OBS$$/,/^  END$$/d

grade-checks: SHELL := /bin/bash
grade-checks: grade-final
	@mkdir -p $(GRADE_CHECKS); status=0; \
	$(PYTHON) scripts/xcheck_reset.py --rtl --design $(GRADE_DESIGN) --netlist $(GRADE)/synth/$(TOP).v \
		--netlist $(GRADE_NET) --work $(GRADE_CHECKS)/xcheck_reset || status=1; \
	$(PYTHON) scripts/scan_shift.py --netlist $(GRADE_NET) --chains $(GRADE)/place/chains.txt \
		--work $(GRADE_CHECKS)/scan_shift || status=1; \
	$(PYTHON) scripts/slvt_share.py --netlist $(GRADE_NET) || status=1; \
	$(PYTHON_EXE) scripts/gds_layers.py --gds $(GRADE_FINAL)/$(TOP).gds || status=1; \
	$(PYTHON) scripts/strap_share.py --def $(GRADE)/pdn/$(TOP).def --lef $(BUILD)/kit/tech.lef || status=1; \
	$(PYTHON) scripts/check_floorplan.py --def $(GRADE)/place_detail/$(TOP).def \
		--settings flow/settings.tcl --settings $(GRADE_SETTINGS) --lef $(BUILD)/kit/tech.lef --kit $(KIT_OUT) || status=1; \
	$(PYTHON) scripts/reset_reach.py --netlist $(GRADE_NET) || status=1; \
	if cmp -s <(sed '$(LEF_OBS)' $(GRADE_BASE)/views/$(TOP).lef) <(sed '$(LEF_OBS)' $(GRADE_FINAL)/views/$(TOP).lef); then \
		echo "views: $(TOP).lef of the 1 GHz grade equals that of 1.0 but for its obstructions"; \
	else \
		echo "views: $(TOP).lef of the 1 GHz grade differs from that of 1.0 in its outline or pins"; status=1; \
	fi; \
	if cmp -s $(GRADE_BASE)/views/pin_order.txt $(GRADE_FINAL)/views/pin_order.txt; then \
		echo "views: pin_order.txt of the 1 GHz grade equals that of 1.0"; \
	else \
		echo "views: pin_order.txt of the 1 GHz grade differs from that of 1.0"; status=1; \
	fi; \
	exit $$status

# Sign-off run folder whose parasitics the path dumps take, such as
# build/signoff/grade; empty for the final stage's own
PATHS_SIGNOFF ?=
paths_spef     = $(if $(PATHS_SIGNOFF),$(abspath $(PATHS_SIGNOFF))/parasitics/$(1).spef,final/views/$(TOP)_$(1).spef)

# Setup endpoints by class at 1 GHz, at SS with extracted parasitics: folder
# of a final database, grade's SDC, output prefix, slack bound in ps
define path_classes
	@mkdir -p $(dir $(3))
	cd $(1) && DUMP_DB=final/$(TOP).odb DUMP_SDC=$(2) DUMP_SPEF=$(call paths_spef,SS) DUMP_SLACK_MAX=$(4) \
		DUMP_OUT=$(3).txt DUMP_REPORT=$(3).rpt \
		$(call pnr_stage,flow/path_dump.tcl,$(3).log) > /dev/null || { tail -20 $(3).log; exit 1; }
	$(PYTHON) scripts/path_classes.py $(3).txt | tee $(3).classes
endef

# The grade's own final database, every endpoint within 100 ps of failing
grade-paths: grade-final
	$(call path_classes,$(GRADE),$(CURDIR)/$(GRADE_SRC)/constraints/func.sdc,$(CURDIR)/$(GRADE_CHECKS)/paths_SS,100)

# The routed 1.1 database timed at 1 GHz, the grade's starting point: every
# failing endpoint
grade-paths-1.1: $(ECO1_FINAL)/$(TOP).odb $(GRADE_DESIGN)
	$(call path_classes,$(ECO1),$(CURDIR)/$(GRADE_SRC)/constraints/func.sdc,$(CURDIR)/$(GRADE_CHECKS)/paths_1.1_SS,0)

# The dump against sign-off on the grade: setup at SS and hold at SS, TT and
# FF on the sign-off run's parasitics, each worst path and slack within 1 ps
# of that run's reports (after make signoff). It runs in the open timer,
# whose clock sinks for the port budgets are sign-off's.
DUMP_SIGNOFF ?= $(BUILD)/signoff/grade
DUMP_DIR     ?= $(CURDIR)/$(GRADE_CHECKS)/dump

dump-check: $(GRADE_FINAL)/$(TOP).odb
	@mkdir -p $(DUMP_DIR)
	@status=0; \
	for check in max,SS,setup min,SS,hold min,TT,hold min,FF,hold; do \
		delay=$${check%%,*}; rest=$${check#*,}; corner=$${rest%%,*}; report=$${rest#*,}; \
		prefix=$(DUMP_DIR)/$${report}_$$corner; \
		( cd $(GRADE) && DUMP_DEF=final/$(TOP).def DUMP_SDC=$(CURDIR)/$(GRADE_SRC)/constraints/func.sdc \
			DUMP_SPEF=$(abspath $(DUMP_SIGNOFF))/parasitics/$$corner.spef DUMP_PATH_DELAY=$$delay \
			DUMP_CORNER=$$corner DUMP_SLACK_MAX=100 DUMP_OUT=$$prefix.txt DUMP_REPORT=$$prefix.rpt \
			$(call open_stage,flow/path_dump.tcl,$$prefix.log) > /dev/null ) || { tail -20 $$prefix.log; status=1; continue; }; \
		$(PYTHON) scripts/dump_check.py $$prefix.txt $(abspath $(DUMP_SIGNOFF))/timing/func/$$corner/$$report.rpt \
			--path-delay $$delay || status=1; \
	done; \
	exit $$status

# ============================================================================
# Function and continuous integration
# ============================================================================

grade-function: $(GRADE_DESIGN)
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench -j 8 --out $(BUILD)/signoff/grade_function

grade-ci: grade-function grade-floorplan-check grade-early

# The README's picture of the grade, scaled down from that of its final layout
grade-picture: grade-final
	convert $(GRADE_FINAL)/views/layout.png -resize 900x -colors 64 PNG8:doc/layout_1ghz.png

# Overflowed gcells at the end of global routing, the grade's above 1.x's
grade-congestion-map: grade-final $(BUILD)/route_global/$(TOP).odb $(KIT_OUT)
	$(PYTHON_EXE) scripts/congestion_map.py \
		--panel "2.0" $(GRADE)/route_global/$(TOP).def $(GRADE)/route_global/congestion.rpt \
		--panel "1.x" $(BUILD)/route_global/$(TOP).def $(BUILD)/route_global/congestion.rpt \
		--kit $(KIT_OUT) --out doc/congestion_1ghz.png
