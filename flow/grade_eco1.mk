# ----------------------------------------------------------------------------
# grade_eco1.mk  release 2.1: TIME_PRESCALE reset value by metal-only ECO
# ----------------------------------------------------------------------------
#
# The sources are 2.0's with eco/grade_1ghz_eco1.patch, and the bench, model
# and cases are copies with eco/grade_1ghz_eco1_tests.patch, all under
# build/grade_1ghz_eco1/src. The ECO runs on the routed spare base in that
# folder, which holds links to the flow, scripts, tools, macros and kit, the
# base's floorplan and placement folders for its pin order and scan chains,
# and a build link to itself.

.PHONY: ge1-src ge1-synth ge1-eco ge1-final ge1-views ge1-checks ge1-function

GE1           := $(BUILD)/grade_1ghz_eco1
GE1_SRC       := $(GE1)/src
GE1_DESIGN    := $(GE1)/design.json
GE1_PATCHES   := $(GRADE_PATCHES) eco/grade_1ghz_eco1.patch
GE1_TESTS     := eco/grade_1ghz_eco1_tests.patch
GE1_SYNTH     := $(GE1)/synth/$(TOP).v
GE1_DB        := $(GE1)/eco/$(TOP).odb
GE1_FINAL     := $(GE1)/final
GE1_NET       := $(GE1_FINAL)/$(TOP).v
GE1_CONFIG    := signoff/$(TOP)_1ghz_eco1.toml
GE1_LINKS     := flow scripts tools macros
GE1_CASES     := $(shell find tests/cases -type f 2>/dev/null)

ge1_stage = cd $(GE1) && VARIANT_SETTINGS=$(GRADE_SETTINGS) $(3) $(call pnr_stage,$(1),$(2))

# ============================================================================
# Patched copy of the sources and tests
# ============================================================================

ge1-src: $(GE1_DESIGN)

$(STAMPS)/ge1_src: FORCE
	$(call stamp,$(GE1_PATCHES) $(GE1_TESTS) eco/design_json.py $(RTL_FILES) $(SDC) tb/vouzela_fw_tb.sv \
		model/*.py $(GE1_CASES),ge1)

$(GE1_DESIGN): $(STAMPS)/ge1_src
	@rm -rf $(GE1_SRC) && mkdir -p $(GE1_SRC)/tests
	@cp -r rtl constraints design.json tb model $(GE1_SRC)/
	@cp -r tests/cases $(GE1_SRC)/tests/
	@for patch in $(GE1_PATCHES) $(GE1_TESTS); do patch -p1 -s -d $(GE1_SRC) < $$patch || exit 1; done
	cd $(GE1_SRC) && $(PYTHON) model/gen_cases.py > $(CURDIR)/$(GE1)/gen_cases.log
	@for entry in $(GE1_LINKS); do ln -sfn $(CURDIR)/$$entry $(GE1)/$$entry; done
	@ln -sfn $(CURDIR)/$(BUILD)/kit $(GE1)/kit
	@ln -sfn $(CURDIR)/$(SPARE)/floorplan $(GE1)/floorplan
	@ln -sfn $(CURDIR)/$(SPARE)/place $(GE1)/place
	@ln -sfn src/constraints $(GE1)/constraints
	@ln -sfn . $(GE1)/build
	$(PYTHON) eco/design_json.py --copy $(GE1_SRC) --out $@

# ============================================================================
# Synthesis of the patched RTL: the configuration's files.synth
# ============================================================================

ge1-synth: $(GE1_SYNTH)

$(STAMPS)/ge1_synth: $(GE1_DESIGN) $(KIT_OUT) FORCE
	$(call stamp,$(GE1_DESIGN) $(GE1_SRC)/rtl/*.v $(GE1_SRC)/constraints/func.sdc $(SYNTH_SCRIPT) \
		$(SETTINGS) $(GRADE_SETTINGS) tools/tools.mk,$(THREADS))

$(GE1_SYNTH): $(STAMPS)/ge1_synth
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json; design = json.load(open("$(GE1_SRC)/design.json")); \
		[print("src/" + name) for name in design["files"]]' > $(GE1)/synth/sources.f
	cd $(GE1) && VARIANT_SETTINGS=$(GRADE_SETTINGS) SYNTH_OUT_DIR=synth SYNTH_SOURCES=synth/sources.f \
	SYNTH_THREADS=$(THREADS) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
		$(SYNTH_RUN) > synth/synth.log 2>&1 || { tail -40 synth/synth.log; exit 1; }
	@grep "^synthesis:" $(GE1)/synth/synth.log

# ============================================================================
# ECO on the routed spare base
# ============================================================================

ge1-eco: $(GE1_DB)

$(STAMPS)/ge1_eco: $(GE1_DESIGN) $(SPARE_FINAL)/$(TOP).odb FORCE
	$(call stamp,flow/grade_eco1.tcl $(SPARE_FINAL)/$(TOP).odb $(SETTINGS) $(GRADE_SETTINGS) \
		$(GE1_SRC)/constraints/*.sdc,$(THREADS))

$(GE1_DB): $(STAMPS)/ge1_eco
	@mkdir -p $(GE1)/eco
	$(call ge1_stage,flow/grade_eco1.tcl,eco/grade_eco1.log,ECO_START=$(CURDIR)/$(SPARE_FINAL)/$(TOP).odb) > /dev/null \
		|| { tail -30 $(CURDIR)/$(GE1)/eco/grade_eco1.log; exit 1; }
	@grep "^grade_eco1:" $(GE1)/eco/grade_eco1.log

# The grade's final stage, unchanged, writes the 2.1 database, netlist,
# abstract, parasitics and pin order
$(STAMPS)/ge1_final: $(GE1_DB) FORCE
	$(call stamp,flow/final.tcl $(GE1_DB) $(SETTINGS) $(GRADE_SETTINGS) $(GE1_SRC)/constraints/*.sdc,$(THREADS))

$(GE1_FINAL)/$(TOP).odb: $(STAMPS)/ge1_final
	@mkdir -p $(GE1_FINAL)
	$(call ge1_stage,flow/final.tcl,final/final.log) > /dev/null || { tail -30 $(CURDIR)/$(GE1_FINAL)/final.log; exit 1; }

ge1-final: $(GE1_FINAL)/$(TOP).odb

# GDS, Liberty views, picture, hand-off SDC and the view checks of 2.0
ge1-views: $(GE1_FINAL)/$(TOP).odb $(GE1_SYNTH)
	$(MAKE) -C $(GE1) -f flow/variant.mk final-views VARIANT_SETTINGS=$(GRADE_SETTINGS) CELL_FLAVOURS="R L SL"

# ============================================================================
# Own checks of release 2.1
# ============================================================================

# The abstract's outline and pins and the pin order must equal 1.0's, as
# for 2.0
ge1-checks: SHELL := /bin/bash
ge1-checks: ge1-views
	@mkdir -p $(GE1)/checks; status=0; \
	$(PYTHON) scripts/xcheck_reset.py --rtl --design $(GE1_DESIGN) --netlist $(GE1_SYNTH) --netlist $(GE1_NET) \
		--work $(GE1)/checks/xcheck_reset || status=1; \
	$(PYTHON) scripts/scan_shift.py --netlist $(GE1_NET) --chains $(SPARE)/place/chains.txt \
		--work $(GE1)/checks/scan_shift || status=1; \
	$(PYTHON) scripts/slvt_share.py --netlist $(GE1_NET) || status=1; \
	$(PYTHON_EXE) scripts/gds_layers.py --gds $(GE1_FINAL)/$(TOP).gds || status=1; \
	$(PYTHON) scripts/strap_share.py --def $(GE1_FINAL)/$(TOP).def --lef $(BUILD)/kit/tech.lef || status=1; \
	$(PYTHON) scripts/reset_reach.py --netlist $(GE1_NET) || status=1; \
	if cmp -s <(sed '$(LEF_OBS)' $(GRADE_BASE)/views/$(TOP).lef) <(sed '$(LEF_OBS)' $(GE1_FINAL)/views/$(TOP).lef); then \
		echo "views: $(TOP).lef of 2.1 equals that of 1.0 but for its obstructions"; \
	else \
		echo "views: $(TOP).lef of 2.1 differs from that of 1.0 in its outline or pins"; status=1; \
	fi; \
	if cmp -s $(GRADE_BASE)/views/pin_order.txt $(GE1_FINAL)/views/pin_order.txt; then \
		echo "views: pin_order.txt of 2.1 equals that of 1.0"; \
	else \
		echo "views: pin_order.txt of 2.1 differs from that of 1.0"; status=1; \
	fi; \
	exit $$status

# Function checks of the patched RTL and tests, for continuous integration
ge1-function: $(GE1_DESIGN)
	$(SIGNOFF) run $(GE1_CONFIG) --only lock,design,bench -j 8 --out $(BUILD)/signoff/ge1_function
