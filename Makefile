# ----------------------------------------------------------------------------
# Makefile  vouzela_fw flow from RTL to GDS and sign-off
# ----------------------------------------------------------------------------

include tools/tools.mk
include flow/common.mk


.PHONY: ci ci-flow function cases-check case-mutants checks-selftest xcheck-rtl model four-state fault-patches
.PHONY: all kit synth floorplan scan_swap pdn place_global scan_stitch place_detail place \
        cts route_global route_detail route eco final views gds signoff quick-signoff ir-decompose \
        ci check_floorplan check_floorplan_bad strap_share strap_share_bad early equivalence picture clean FORCE

all: final check_floorplan strap_share

# ============================================================================
# Input stamps
# ============================================================================

# A stage reruns only when the content of its inputs changes: each stamp holds
# the hashes of the inputs and is rewritten only when they differ.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ============================================================================
# Kit
# ============================================================================

kit: $(KIT_OUT)

$(STAMPS)/kit: FORCE
	$(call stamp,flow/kit_cut.py $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/setRC.tcl \
		$(PLATFORM)/openRoad/make_tracks.tcl $(PLATFORM)/KLayout/asap7.lyt,$(PLATFORM))

$(KIT_OUT): $(STAMPS)/kit
	$(PYTHON) flow/kit_cut.py --platform $(PLATFORM) --out $(BUILD)/kit

# ============================================================================
# Sources
# ============================================================================

# The RTL's file list comes from design.json
DESIGN_JSON := design.json
SOURCES_F   := $(BUILD)/synth/sources.f
RTL_FILES   := $(DESIGN_JSON) $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

$(STAMPS)/sources: FORCE
	$(call stamp,$(RTL_FILES),$(RTL_FILES))

$(SOURCES_F): $(STAMPS)/sources
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json; design = json.load(open("$(DESIGN_JSON)")); \
		[print("+incdir+" + folder) for folder in design.get("inc") or []]; \
		[print("+define+" + name) for name in design.get("defines") or []]; \
		[print(name) for name in design["files"]]' > $@

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_NET := $(BUILD)/synth/$(TOP).v

synth: $(SYNTH_NET)

$(STAMPS)/synth: $(SOURCES_F) $(KIT_OUT) FORCE
	$(call stamp,$(SOURCES_F) $(RTL_FILES) $(SYNTH_SCRIPT) $(SETTINGS) constraints/func.sdc tools/tools.mk,$(THREADS))

# The RTL moves while the flow runs, so synthesis and the equivalence
# reference both read one snapshot of it.
SNAPSHOT   := $(BUILD)/synth/rtl
SNAPSHOT_F := $(SNAPSHOT)/sources.f

$(SYNTH_NET): $(STAMPS)/synth
	@mkdir -p $(@D)
	@rm -rf $(SNAPSHOT) && mkdir -p $(SNAPSHOT)
	@for entry in $$(cat $(SOURCES_F)); do \
		case $$entry in \
		+incdir+*) mkdir -p $(SNAPSHOT)/$${entry#+incdir+} && cp -r $${entry#+incdir+}/. $(SNAPSHOT)/$${entry#+incdir+}/ ;; \
		+define+*) ;; \
		*) install -D -m 644 $$entry $(SNAPSHOT)/$$entry ;; \
		esac; \
	done
	@sed -e 's|^+incdir+|+incdir+$(SNAPSHOT)/|' -e '/^+/!s|^|$(SNAPSHOT)/|' $(SOURCES_F) > $(SNAPSHOT_F)
	SYNTH_OUT_DIR=$(BUILD)/synth SYNTH_SOURCES=$(SNAPSHOT_F) SYNTH_THREADS=$(THREADS) \
	SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
		$(SYNTH_RUN) > $(BUILD)/synth/synth.log 2>&1 || { tail -40 $(BUILD)/synth/synth.log; exit 1; }
	@grep "^synthesis:" $(BUILD)/synth/synth.log

# ============================================================================
# Layout stages
# ============================================================================

# Each stage reads the previous database and writes its own under build/. A
# variant with spare cells legalizes the database of their stage.
PLACED_FROM ?= $(BUILD)/scan_stitch/$(TOP).odb

define layout_stage
$(1): $(BUILD)/$(1)/$(TOP).odb

$(STAMPS)/$(1): $(2) FORCE
	$$(call stamp,flow/$(1).tcl $(2) $(SETTINGS) $(SDC) $(3),$(THREADS))

$(BUILD)/$(1)/$(TOP).odb: $(STAMPS)/$(1)
	@mkdir -p $(BUILD)/$(1)
	$$(call pnr_stage,flow/$(1).tcl,$(BUILD)/$(1)/$(1).log) > /dev/null || { tail -30 $(BUILD)/$(1)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_NET),))
$(eval $(call layout_stage,scan_swap,$(BUILD)/floorplan/$(TOP).odb,))
$(eval $(call layout_stage,pdn,$(BUILD)/scan_swap/$(TOP).odb,))
$(eval $(call layout_stage,place_global,$(BUILD)/pdn/$(TOP).odb,))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/place_global/$(TOP).odb,))
$(eval $(call layout_stage,spares,$(BUILD)/scan_stitch/$(TOP).odb,))
$(eval $(call layout_stage,place_detail,$(PLACED_FROM),))
$(eval $(call layout_stage,cts,$(BUILD)/place_detail/$(TOP).odb,))
$(eval $(call layout_stage,route_global,$(BUILD)/cts/$(TOP).odb,))
$(eval $(call layout_stage,route_detail,$(BUILD)/route_global/$(TOP).odb,))
$(eval $(call layout_stage,eco,$(BUILD)/route_detail/$(TOP).odb,))

route: route_detail

# ============================================================================
# Final views
# ============================================================================

FINAL := $(BUILD)/final

$(eval $(call layout_stage,final,$(BUILD)/eco/$(TOP).odb,))

$(FINAL)/$(TOP).def $(FINAL)/$(TOP).v: $(FINAL)/$(TOP).odb

include flow/views.mk

final: final-views

include flow/eco1.mk
include flow/survey.mk
include flow/grade.mk
include flow/grade_spare.mk
include flow/grade_eco1.mk
include flow/compact.mk
include flow/reset_tick.mk
include flow/scan_tie.mk

PLACED_DEF := $(BUILD)/place/$(TOP).def

place: place_detail

$(PLACED_DEF): $(BUILD)/scan_stitch/$(TOP).odb

# ============================================================================
# Checks
# ============================================================================

# Keep-outs are judged after legalization, since global placement still lets
# cells overlap the macro edges.
LEGAL_DEF := $(BUILD)/place_detail/$(TOP).def

$(LEGAL_DEF): $(BUILD)/place_detail/$(TOP).odb

check_floorplan: $(LEGAL_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(LEGAL_DEF) --settings flow/settings.tcl \
		--lef $(BUILD)/kit/tech.lef --kit $(KIT_OUT)

# The bad case breaks pin order, a macro orientation, utilization and chain
# balance, so the check must fail on it.
check_floorplan_bad: $(KIT_OUT)
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/bad_floorplan.def --settings flow/settings.tcl \
		--lef $(BUILD)/kit/tech.lef --kit $(KIT_OUT); then \
		echo "check_floorplan_bad: the check passed a bad floorplan"; exit 1; \
	else \
		echo "check_floorplan_bad: failed as expected"; \
	fi

strap_share: $(BUILD)/pdn/$(TOP).odb
	$(PYTHON) scripts/strap_share.py --def $(BUILD)/pdn/$(TOP).def --lef $(BUILD)/kit/tech.lef

# The bad case puts a pin strap off its place and covers 31% of M7
strap_share_bad: $(KIT_OUT)
	@if $(PYTHON) scripts/strap_share.py --def tests/cases/strap_share/bad.def --lef $(BUILD)/kit/tech.lef; then \
		echo "strap_share_bad: the check passed a bad grid"; exit 1; \
	else \
		echo "strap_share_bad: failed as expected"; \
	fi

early: $(PLACED_DEF)
	$(SIGNOFF) run signoff/$(TOP).toml --early $(PLACED_DEF)

# The netlist of the CI flow against the RTL copy taken at synthesis
equivalence: $(PLACED_DEF)
	$(call equivalence_run,$(BUILD)/place/$(TOP).v,$(SNAPSHOT_F),$(BUILD)/equivalence)

# The README's picture, scaled down from that of the final layout
picture: $(LAYOUT_PNG)
	convert $(LAYOUT_PNG) -resize 900x -colors 64 PNG8:doc/layout.png

# The CI flow hands over the DEF after global placement with the chains
# stitched, and legalizes a copy for the floorplan check.
ci-flow: $(PLACED_DEF) check_floorplan check_floorplan_bad strap_share strap_share_bad early equivalence

# ============================================================================
# Sign-off
# ============================================================================

# Own checks of 1.0 on its build as make final leaves it
.PHONY: final-checks
final-checks:
	@status=0; \
	$(PYTHON) scripts/xcheck_reset.py --rtl --netlist $(SYNTH_NET) --netlist $(FINAL_NET) || status=1; \
	$(PYTHON) scripts/scan_shift.py --netlist $(FINAL_NET) --chains $(BUILD)/place/chains.txt || status=1; \
	$(PYTHON) scripts/slvt_share.py --netlist $(FINAL_NET) || status=1; \
	$(PYTHON_EXE) scripts/gds_layers.py --gds $(FINAL_GDS) || status=1; \
	$(PYTHON) scripts/strap_share.py --def $(BUILD)/pdn/$(TOP).def --lef $(BUILD)/kit/tech.lef || status=1; \
	exit $$status

# The sign-off run of every release with its own checks, side by side, and
# the release runs
include flow/release.mk

# Drop split by grid part and load, from a sign-off run: make ir-decompose RUN=build/signoff/NAME
RUN ?= $(BUILD)/signoff/signoff
ir-decompose:
	$(PYTHON) scripts/ir_decompose.py --run $(RUN) --out $(BUILD)/ir/$(notdir $(RUN))

# Timing and layout alone, for a layout between full runs: make quick-signoff NAME=run
quick-signoff: final
	$(SIGNOFF) run signoff/$(TOP).toml --only timing,layout --out $(BUILD)/signoff/$(NAME)

# ============================================================================
# Function checks
# ============================================================================

function:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/function

cases-check:
	$(PYTHON) model/gen_cases.py --check

# The aging run on the RTL and on the prescaler mutants at every core period
case-mutants:
	$(PYTHON) scripts/case_mutants.py

# The bench in four states, from a defined power-up state of the APB
# request and the tables
FOUR_STATE_ARGS ?=

four-state:
	tools/four_state.sh $(FOUR_STATE_ARGS)

# The same on the final netlists of 1.1, 2.1 and 3.0, each with its own bench,
# cases and clk period
.PHONY: four-state-gates
four-state-gates: $(ECO1_DESIGN) $(GE1_DESIGN) $(COMPACT_DESIGN)
	tools/four_state_gates.sh --release $(BUILD)/eco1 --release $(BUILD)/grade_1ghz_eco1 --release $(BUILD)/compact

# Power-up reset lengths and order in two states from random start states,
# on the bench of design.json or another: make reset-rule RESET_RULE_BENCH=FILE
.PHONY: reset-rule
RESET_RULE_BENCH ?=

reset-rule:
	tools/reset_rule.sh $(if $(RESET_RULE_BENCH),--bench $(RESET_RULE_BENCH))

# The planted faults of every release's sign-off, against the cases and RTL
# copies that make builds
fault-patches: $(ECO1_DESIGN) $(GRADE_DESIGN) $(GE1_DESIGN) $(COMPACT_DESIGN)
	scripts/fault_patches.sh --check

checks-selftest: $(KIT_OUT)
	scripts/selftest.sh

xcheck-rtl:
	$(PYTHON) scripts/xcheck_reset.py --rtl

model:
	murphi/run.sh

# Continuous integration: function checks of 1.0 and of the patched 1.1 RTL,
# the flow through global placement with its own checks, early sign-off and
# equivalence, the 1 GHz grade's function checks, placement, floorplan check
# and early sign-off, the function checks of 2.1's patched RTL and tests, the
# compact outline's flow through placement with its floorplan check and early
# sign-off, the reset tick of every release's RTL, the scan outputs of every
# release's RTL with their bad inputs, the bench in four states and the
# planted faults' patches
ci: function eco1-function cases-check case-mutants checks-selftest xcheck-rtl ci-flow grade-ci ge1-function \
	compact-ci reset-tick-rtl scan-tie scan-tie-bad four-state fault-patches

clean:
	rm -rf $(BUILD)/kit $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan_swap $(BUILD)/pdn \
		$(BUILD)/place_global $(BUILD)/scan_stitch $(BUILD)/place $(BUILD)/place_detail \
		$(BUILD)/cts $(BUILD)/route_global $(BUILD)/route_detail $(BUILD)/eco $(BUILD)/final \
		$(BUILD)/equivalence $(STAMPS)
