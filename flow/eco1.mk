# ----------------------------------------------------------------------------
# eco1.mk  release 1.1: the reset bypass as fixed cells, by ECO on 1.0
# ----------------------------------------------------------------------------
#
# The 1.0 sources, constraints and scripts stay as they are, and make final
# still builds the 1.0 database. The change is the patch eco/eco1.patch,
# applied to a copy under build/eco1/src. The ECO's stages run in build/eco1,
# which holds links to the flow, scripts, tools and the 1.0 kit, floorplan and
# scan chains, the patched constraints, and a build link to itself.

.PHONY: eco1-src eco1-synth eco1 eco1-final eco1-views eco1-picture eco1-checks eco1-function

ECO1         := $(BUILD)/eco1
ECO1_SRC     := $(ECO1)/src
ECO1_DESIGN  := $(ECO1)/design.json
ECO1_PATCH   := eco/eco1.patch
ECO1_SYNTH   := $(ECO1)/synth/$(TOP).v
ECO1_DB      := $(ECO1)/eco/$(TOP).odb
ECO1_FINAL   := $(ECO1)/final
ECO1_NET     := $(ECO1_FINAL)/$(TOP).v
ECO1_LINKS   := flow scripts tools macros
ECO1_SHARED  := kit floorplan place

# Runs a layout script in the variant's folder: script, log (both from
# there), environment
eco1_stage = cd $(ECO1) && $(3) $(call pnr_stage,$(1),$(2))

# ============================================================================
# Patched copy
# ============================================================================

eco1-src: $(ECO1_DESIGN)

$(STAMPS)/eco1_src: FORCE
	$(call stamp,$(ECO1_PATCH) eco/design_json.py $(RTL_FILES) $(SDC),eco1)

$(ECO1_DESIGN): $(STAMPS)/eco1_src
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl constraints design.json $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) < $(ECO1_PATCH)
	@for entry in $(ECO1_LINKS); do ln -sfn $(CURDIR)/$$entry $(ECO1)/$$entry; done
	@for entry in $(ECO1_SHARED); do ln -sfn $(CURDIR)/$(BUILD)/$$entry $(ECO1)/$$entry; done
	@ln -sfn src/constraints $(ECO1)/constraints
	@ln -sfn . $(ECO1)/build
	$(PYTHON) eco/design_json.py --copy $(ECO1_SRC) --out $@

# ============================================================================
# Synthesis of the patched RTL: the configuration's files.synth
# ============================================================================

eco1-synth: $(ECO1_SYNTH)

$(STAMPS)/eco1_synth: $(ECO1_DESIGN) $(KIT_OUT) FORCE
	$(call stamp,$(ECO1_DESIGN) $(ECO1_SRC)/rtl/*.v $(ECO1_SRC)/constraints/func.sdc $(SYNTH_SCRIPT) \
		$(SETTINGS) tools/tools.mk,$(THREADS))

$(ECO1_SYNTH): $(STAMPS)/eco1_synth
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json; design = json.load(open("$(ECO1_SRC)/design.json")); \
		[print("src/" + name) for name in design["files"]]' > $(ECO1)/synth/sources.f
	cd $(ECO1) && SYNTH_OUT_DIR=synth SYNTH_SOURCES=synth/sources.f SYNTH_THREADS=$(THREADS) \
	SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
		$(SYNTH_RUN) > synth/synth.log 2>&1 || { tail -40 synth/synth.log; exit 1; }
	@grep "^synthesis:" $(ECO1)/synth/synth.log

# ============================================================================
# ECO on the routed 1.0 database
# ============================================================================

eco1: $(ECO1_DB)

$(STAMPS)/eco1_eco: $(FINAL)/$(TOP).odb $(ECO1_SYNTH) FORCE
	$(call stamp,flow/eco1.tcl $(FINAL)/$(TOP).odb $(ECO1_SYNTH) $(SETTINGS) $(ECO1_SRC)/constraints/*.sdc,$(THREADS))

$(ECO1_DB): $(STAMPS)/eco1_eco
	@mkdir -p $(ECO1)/eco
	$(call eco1_stage,flow/eco1.tcl,eco/eco1.log,ECO1_START=$(CURDIR)/$(FINAL)/$(TOP).odb) > /dev/null || { tail -30 $(CURDIR)/$(ECO1)/eco/eco1.log; exit 1; }
	@grep "^eco1:" $(ECO1)/eco/eco1.log

# The 1.0 final stage, unchanged, writes the 1.1 database, netlist, abstract,
# parasitics and pin order
$(STAMPS)/eco1_final: $(ECO1_DB) FORCE
	$(call stamp,flow/final.tcl $(ECO1_DB) $(SETTINGS) $(ECO1_SRC)/constraints/*.sdc,$(THREADS))

$(ECO1_FINAL)/$(TOP).odb: $(STAMPS)/eco1_final
	@mkdir -p $(ECO1_FINAL)
	$(call eco1_stage,flow/final.tcl,final/final.log) > /dev/null || { tail -30 $(CURDIR)/$(ECO1_FINAL)/final.log; exit 1; }

eco1-final: $(ECO1_FINAL)/$(TOP).odb

# GDS, Liberty views, picture, hand-off SDC and the same view checks as 1.0
eco1-views: $(ECO1_FINAL)/$(TOP).odb
	$(MAKE) -C $(ECO1) -f flow/variant.mk final-views

# Close-up of the new cells with the wires of their nets, for the README
ECO1_PICTURE := $(ECO1_FINAL)/views/eco1_cells.png

$(ECO1_PICTURE): $(ECO1_FINAL)/$(TOP).odb flow/eco1_picture.tcl
	cd $(ECO1) && PICTURE_DEF=final/$(TOP).def PICTURE_PNG=final/views/eco1_cells.png \
		$(VIEWER) flow/eco1_picture.tcl > final/eco1_picture.log 2>&1 \
		|| { tail -20 $(CURDIR)/$(ECO1_FINAL)/eco1_picture.log; exit 1; }

eco1-picture: $(ECO1_PICTURE)
	convert $(ECO1_PICTURE) -resize x900 -colors 64 PNG8:doc/eco1_cells.png

# ============================================================================
# Own checks of release 1.1
# ============================================================================

# The floorplan is 1.0's and the frozen check holds it, so only the final
# grid's strap shares are read again. The abstract and the pin order must
# equal 1.0's. The reset reach check must pass on 1.1 and fail on the 1.0
# netlist, its bad input, for rst_n's reach.
ECO1_CHECKS := $(ECO1)/checks
ECO1_BASE   ?= $(FINAL)
REACH_BAD   := ^CHECK reset_reach FAIL .*rst_n: [0-9]+ endpoints not permitted

eco1-checks: $(ECO1_FINAL)/$(TOP).odb
	@mkdir -p $(ECO1_CHECKS); status=0; \
	$(PYTHON) scripts/xcheck_reset.py --rtl --design $(ECO1_DESIGN) --netlist $(ECO1_SYNTH) --netlist $(ECO1_NET) \
		--work $(ECO1_CHECKS)/xcheck_reset || status=1; \
	$(PYTHON) scripts/scan_shift.py --netlist $(ECO1_NET) --chains $(BUILD)/place/chains.txt \
		--work $(ECO1_CHECKS)/scan_shift || status=1; \
	$(PYTHON) scripts/slvt_share.py --netlist $(ECO1_NET) || status=1; \
	$(PYTHON_EXE) scripts/gds_layers.py --gds $(ECO1_FINAL)/$(TOP).gds || status=1; \
	$(PYTHON) scripts/strap_share.py --def $(ECO1_FINAL)/$(TOP).def --lef $(BUILD)/kit/tech.lef || status=1; \
	$(PYTHON) scripts/reset_reach.py --netlist $(ECO1_NET) || status=1; \
	for view in $(TOP).lef pin_order.txt; do \
		if cmp -s $(ECO1_BASE)/views/$$view $(ECO1_FINAL)/views/$$view; then \
			echo "views: $$view of 1.1 equals that of 1.0"; \
		else \
			echo "views: $$view of 1.1 differs from that of 1.0"; status=1; \
		fi; \
	done; \
	$(PYTHON) scripts/reset_reach.py --netlist $(ECO1_BASE)/$(TOP).v > $(ECO1_CHECKS)/reset_reach_1.0.log 2>&1; code=$$?; \
	tail -n 1 $(ECO1_CHECKS)/reset_reach_1.0.log; \
	if [ $$code -eq 1 ] && tail -n 1 $(ECO1_CHECKS)/reset_reach_1.0.log | grep -Eq '$(REACH_BAD)'; then \
		echo "reset_reach: the 1.0 netlist fails on rst_n, as it must"; \
	else \
		echo "reset_reach: the 1.0 netlist did not fail on rst_n"; status=1; \
	fi; \
	exit $$status

# Function checks of the patched RTL, for continuous integration
eco1-function: $(ECO1_DESIGN)
	$(SIGNOFF) run signoff/$(TOP)_eco1.toml --only lock,design,bench -j 8 --out $(BUILD)/signoff/eco1_function
