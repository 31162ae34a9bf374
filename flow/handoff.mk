# ----------------------------------------------------------------------------
# handoff.mk  hand-off SDC by mode and its read-back check
# ----------------------------------------------------------------------------

.PHONY: handoff_sdc handoff_sdc_check

HANDOFF         := $(FINAL)/handoff
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS FF
HANDOFF_SDC     := $(foreach mode,$(HANDOFF_MODES),$(FINAL)/views/$(TOP)_$(mode).sdc)
HANDOFF_STA     ?= sta

# The final stage writes the parasitics beside its database
$(FINAL)/views/$(TOP)_%.spef: $(FINAL)/$(TOP).odb ;

# ============================================================================
# Hand-off SDC
# ============================================================================

handoff_sdc: $(HANDOFF_SDC)

# Reference pins of one mode, from a session on the routed block at SS
$(HANDOFF)/%_pins.txt: $(FINAL)/$(TOP).odb $(FINAL)/views/$(TOP)_SS.spef constraints/%.sdc flow/handoff_sdc.tcl \
		$(SETTINGS)
	@mkdir -p $(HANDOFF)
	HANDOFF_MODE=$* $(call pnr_stage,flow/handoff_sdc.tcl,$(HANDOFF)/resolve_$*.log) > /dev/null \
		|| { tail -30 $(HANDOFF)/resolve_$*.log; exit 1; }
	@grep "^handoff:" $(HANDOFF)/resolve_$*.log

.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(mode)_pins.txt)

$(FINAL)/views/$(TOP)_%.sdc: constraints/%.sdc $(HANDOFF)/%_pins.txt scripts/handoff_sdc.py
	$(PYTHON) scripts/handoff_sdc.py write --sdc constraints/$*.sdc --pins $(HANDOFF)/$*_pins.txt --out $@

# ============================================================================
# Read-back check
# ============================================================================

# One fresh timing session for each mode and corner. The pass file is written
# only on a pass, so a failed check runs again and fails the target again.
define handoff_check
$(HANDOFF)/check_$(1)_$(2).pass: $(FINAL)/views/$(TOP)_$(1).sdc $(FINAL)/$(TOP).v $(FINAL)/views/$(TOP)_$(2).spef \
		scripts/handoff_sdc.py scripts/handoff_sdc_check.tcl $(KIT_OUT)
	@mkdir -p $(HANDOFF) && rm -f $$@
	@$(PYTHON) scripts/handoff_sdc.py check --sdc $(FINAL)/views/$(TOP)_$(1).sdc --netlist $(FINAL)/$(TOP).v \
		--top $(TOP) --spef $(FINAL)/views/$(TOP)_$(2).spef --corner $(2) --sta $(HANDOFF_STA) \
		--log $(HANDOFF)/check_$(1)_$(2).log > $$@.new; \
		status=$$$$?; tail -n 20 $$@.new; \
		if [ $$$$status -eq 0 ]; then mv $$@.new $$@; else rm -f $$@.new; exit 1; fi
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_check,$(mode),$(corner)))))

handoff_sdc_check: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/check_$(mode)_$(corner).pass))
