# ----------------------------------------------------------------------------
# reset_tick.mk  reset value of TIME_PRESCALE and tick length by release
# ----------------------------------------------------------------------------

.PHONY: reset-tick reset-tick-rtl reset-tick-bad

RESET_TICK_RELEASES ?= 1.0 1.1 2.0 2.1 3.0
RESET_TICK_WORK     ?= $(BUILD)/checks/reset_tick

# ============================================================================
# Inputs of each release
# ============================================================================

# The RTL is read through each release's design description and the
# netlists from its build folder, as the full build leaves them
RESET_TICK_DESIGN_1.0 ?= design.json
RESET_TICK_DESIGN_1.1 ?= $(BUILD)/eco1/design.json
RESET_TICK_DESIGN_2.0 ?= $(BUILD)/grade_1ghz/design.json
RESET_TICK_DESIGN_2.1 ?= $(BUILD)/grade_1ghz_eco1/design.json
RESET_TICK_DESIGN_3.0 ?= $(BUILD)/compact/design.json

RESET_TICK_NETS_1.0   ?= $(BUILD)/synth/$(TOP).v $(BUILD)/final/$(TOP).v
RESET_TICK_NETS_1.1   ?= $(BUILD)/eco1/synth/$(TOP).v $(BUILD)/eco1/final/$(TOP).v
RESET_TICK_NETS_2.0   ?= $(BUILD)/grade_1ghz/synth/$(TOP).v $(BUILD)/grade_1ghz/final/$(TOP).v
RESET_TICK_NETS_2.1   ?= $(BUILD)/grade_1ghz_eco1/synth/$(TOP).v $(BUILD)/grade_1ghz_eco1/final/$(TOP).v
RESET_TICK_NETS_3.0   ?= $(BUILD)/compact/synth/$(TOP).v $(BUILD)/compact/final/$(TOP).v

# ============================================================================
# Every release, RTL, synthesized and final netlists
# ============================================================================

# Each release runs even when an earlier one failed, and the target fails
# at the end. A missing netlist fails its release.
reset-tick:
	@status=0; \
	$(foreach release,$(RESET_TICK_RELEASES), \
	$(PYTHON) scripts/reset_tick.py --release $(release) --rtl --design $(RESET_TICK_DESIGN_$(release)) \
		$(addprefix --netlist ,$(RESET_TICK_NETS_$(release))) --work $(RESET_TICK_WORK) || status=1;) \
	exit $$status

# The RTL of every release alone, for continuous integration
reset-tick-rtl: $(ECO1_DESIGN) $(GRADE_DESIGN) $(GE1_DESIGN) $(COMPACT_DESIGN)
	@status=0; \
	$(foreach release,$(RESET_TICK_RELEASES), \
	$(PYTHON) scripts/reset_tick.py --release $(release) --rtl --design $(RESET_TICK_DESIGN_$(release)) \
		--work $(RESET_TICK_WORK) || status=1;) \
	exit $$status

# ============================================================================
# Bad input
# ============================================================================

# The 2.0 final netlist against the values of 2.1 must fail on both the
# prescale read and the tick, and on nothing else
RESET_TICK_BAD      := ^reset_tick: 2\.1 final FAIL prescale 849 849 tick 850, prescale expected 999, tick expected 1000$$
RESET_TICK_BAD_LOG  := $(RESET_TICK_WORK)/bad/reset_tick.log

reset-tick-bad:
	@mkdir -p $(dir $(RESET_TICK_BAD_LOG))
	@$(PYTHON) scripts/reset_tick.py --release 2.1 --netlist $(BUILD)/grade_1ghz/final/$(TOP).v \
		--work $(RESET_TICK_WORK)/bad > $(RESET_TICK_BAD_LOG) 2>&1; code=$$?; \
	cat $(RESET_TICK_BAD_LOG); \
	if [ $$code -eq 1 ] && grep -Eq '$(RESET_TICK_BAD)' $(RESET_TICK_BAD_LOG); then \
		echo "reset_tick: the 2.0 final netlist fails the 2.1 values, as it must"; \
	else \
		echo "reset_tick: the 2.0 final netlist did not fail the 2.1 values"; exit 1; \
	fi
