# ----------------------------------------------------------------------------
# release.mk  sign-off and release runs of every release side by side
# ----------------------------------------------------------------------------

.PHONY: signoff signoff-steps signoff-summary release release-steps release-summary

# ============================================================================
# Releases
# ============================================================================

RELEASES := 1.0 1.1 2.0 2.1 3.0

# Sign-off configuration, output folder under build/signoff, targets that
# build the release, its own checks, and what those checks take as made
RELEASE_CONFIG_1.0 := signoff/$(TOP).toml
RELEASE_OUT_1.0    := signoff
RELEASE_BUILD_1.0  := final
RELEASE_CHECKS_1.0 := check_floorplan final-checks
RELEASE_MADE_1.0   := $(LEGAL_DEF)

RELEASE_CONFIG_1.1 := signoff/$(TOP)_eco1.toml
RELEASE_OUT_1.1    := eco1
RELEASE_BUILD_1.1  := eco1-views
RELEASE_CHECKS_1.1 := eco1-checks
RELEASE_MADE_1.1   := $(ECO1_FINAL)/$(TOP).odb

RELEASE_CONFIG_2.0 := $(GRADE_CONFIG)
RELEASE_OUT_2.0    := grade
RELEASE_BUILD_2.0  := grade-final
RELEASE_CHECKS_2.0 := grade-checks grade-paths
RELEASE_MADE_2.0   := grade-final

RELEASE_CONFIG_2.1 := $(GE1_CONFIG)
RELEASE_OUT_2.1    := grade_eco1
RELEASE_BUILD_2.1  := ge1-views
RELEASE_CHECKS_2.1 := ge1-checks
RELEASE_MADE_2.1   := ge1-views

RELEASE_CONFIG_3.0 := signoff/$(TOP)_compact.toml
RELEASE_OUT_3.0    := compact
RELEASE_BUILD_3.0  := compact-final
RELEASE_CHECKS_3.0 := compact-checks
RELEASE_MADE_3.0   := compact-final

# Other builds that a release's sign-off run and checks read: 3.0 is frozen
# against routed 1.1 and compares its pin order with 1.1's, and its spare
# reach check reads 2.1's final layout as its bad input
RELEASE_NEEDS_3.0  := $(RELEASE_BUILD_1.1) $(RELEASE_BUILD_2.1)

# Checks across releases, with the releases whose builds they read
CROSS_CHECKS                 := reset-tick reset-tick-bad four-state-gates reset-rule
CROSS_NEEDS_reset-tick       := $(RESET_TICK_RELEASES)
CROSS_NEEDS_reset-tick-bad   := 2.0
CROSS_NEEDS_four-state-gates := 1.1 2.1 3.0
CROSS_NEEDS_reset-rule       :=
CROSS_MADE_four-state-gates  := $(ECO1_DESIGN) $(GE1_DESIGN) $(COMPACT_DESIGN)

# ============================================================================
# Concurrency
# ============================================================================

# At most two sign-off runs go at a time, each on 6 cores. Signoff sizes its
# memory as if it were alone on the machine, and one run on all 15 cores
# took 28 GB of the 47. Layout stages keep THREADS whatever the concurrency,
# because the router's results depend on it.
SIGNOFF_JOBS    ?= 8
SIGNOFF_AT_ONCE ?= 2
SIGNOFF_CORES   ?= 6

STEP_STATUS   := $(BUILD)/signoff/status
SIGNOFF_SLOTS := $(BUILD)/signoff/slots

# The checks run in a make of their own. It takes their prerequisites as made
# (-o), because the builds are already done and it must not rewrite a stamp
# while other releases build. The variable also keeps make -n from running it.
CHECK_MAKE = $(MAKE) --no-print-directory

# ============================================================================
# Steps
# ============================================================================

# Waits for a free slot and holds its lock on descriptor 9 until the step ends
define take_slot
	while :; do \
		for slot in $$(seq $(SIGNOFF_AT_ONCE)); do \
			exec 9> $(SIGNOFF_SLOTS)/$$slot; flock -n 9 && break 2; \
		done; \
		exec 9>&-; sleep 20; \
	done;
endef

# A step's output goes to its log, and its exit status, queue, start and end
# times to its status file. The recipe itself always succeeds, so that every
# other step still runs. A verdict pattern, if given, must match the last line
# of the output: status file, log, command, slot (any text), verdict pattern
define run_step
	@mkdir -p $(dir $(1)) $(dir $(2)) $(SIGNOFF_SLOTS)
	@queued=$$(date +%s); \
	$(if $(4),$(take_slot)) \
	start=$$(date +%s); \
	echo "started $$(date -u -d @$$start '+%F %T') UTC: $(3)" > $(2); \
	{ $(3); } >> $(2) 2>&1; code=$$?; \
	verdict=$$(tail -n 1 $(2)); \
	$(if $(5),if [ $$code -eq 0 ] && ! echo "$$verdict" | grep -Eq '$(5)'; then code=1; fi;) \
	end=$$(date +%s); \
	echo "ended $$(date -u -d @$$end '+%F %T') UTC, exit $$code, $$(( (end - start) / 60 )) min" >> $(2); \
	echo "$$code $$queued $$start $$end" > $(1); \
	echo "$(1): exit $$code after $$(( (end - start) / 60 )) min: $$verdict"
endef

# A build has no command of its own, so its times run from the start of the
# whole run: status file
define build_done
	@mkdir -p $(dir $(1))
	@start=$$(cat $(STEP_STATUS)/signoff/start 2>/dev/null || date +%s); \
	echo "0 $$start $$start $$(date +%s)" > $(1)
endef

SIGNOFF_RUN_STATUS := $(STEP_STATUS)/signoff
RELEASE_RUN_STATUS := $(STEP_STATUS)/release

# Build, sign-off run and own checks of one release: release
define release_steps
run/$(1)/build: $(RELEASE_BUILD_$(1))
	$$(call build_done,$(SIGNOFF_RUN_STATUS)/$(1)/build)

run/$(1)/signoff: $(RELEASE_BUILD_$(1)) $(RELEASE_BUILD_1.0) $(RELEASE_NEEDS_$(1))
	$$(call run_step,$(SIGNOFF_RUN_STATUS)/$(1)/signoff,$(BUILD)/signoff/$(RELEASE_OUT_$(1)).console.log,$(SIGNOFF) run $(RELEASE_CONFIG_$(1)) --record -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(RELEASE_OUT_$(1)),slot)

$(foreach check,$(RELEASE_CHECKS_$(1)),$(call check_step,$(1),$(check)))

run/$(1)/release:
	$$(call run_step,$(RELEASE_RUN_STATUS)/$(1)/release,$(BUILD)/signoff/release_$(basename $(notdir $(RELEASE_CONFIG_$(1)))).console.log,$(SIGNOFF) run $(RELEASE_CONFIG_$(1)) --release -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/release_$(basename $(notdir $(RELEASE_CONFIG_$(1)))),slot,^SIGNOFF PASS)
endef

# One own check of a release, after its build and 1.0's, whose views it
# compares, and after the builds that it reads besides: release, check target
define check_step
run/$(1)/$(2): $(RELEASE_BUILD_$(1)) $(RELEASE_BUILD_1.0) $(RELEASE_NEEDS_$(1))
	$$(call run_step,$(SIGNOFF_RUN_STATUS)/$(1)/$(2),$(BUILD)/signoff/$(RELEASE_OUT_$(1)).$(2).log,$$(CHECK_MAKE) $(addprefix -o ,$(RELEASE_MADE_$(1)) $(RELEASE_NEEDS_$(1))) $(2))

endef

# One check across releases: check target
define cross_step
run/all/$(1): $(foreach release,$(CROSS_NEEDS_$(1)),$(RELEASE_BUILD_$(release)))
	$$(call run_step,$(SIGNOFF_RUN_STATUS)/all/$(1),$(BUILD)/signoff/all.$(1).log,$$(CHECK_MAKE) $(addprefix -o ,$(CROSS_MADE_$(1))) $(1))
endef

$(foreach release,$(RELEASES),$(eval $(call release_steps,$(release))))
$(foreach check,$(CROSS_CHECKS),$(eval $(call cross_step,$(check))))

SIGNOFF_STEPS := $(foreach release,$(RELEASES),$(release)/build $(release)/signoff \
                 $(addprefix $(release)/,$(RELEASE_CHECKS_$(release)))) $(addprefix all/,$(CROSS_CHECKS))
RELEASE_STEPS := $(addsuffix /release,$(RELEASES))

.PHONY: $(addprefix run/,$(SIGNOFF_STEPS) $(RELEASE_STEPS))

# ============================================================================
# Summary
# ============================================================================

# Release, step, exit status, minutes in the queue and minutes run. A step
# with no status file did not run, because a build that it needs failed.
define step_summary
	@failed=0; \
	printf '%-8s %-18s %-8s %6s %8s\n' release step exit queued minutes; \
	for step in $(2); do \
		if [ -f $(1)/$$step ]; then \
			read code queued start end < $(1)/$$step; \
			printf '%-8s %-18s %-8s %6d %8d\n' $${step%%/*} $${step#*/} $$code \
				$$(( (start - queued) / 60 )) $$(( (end - start) / 60 )); \
			[ $$code -eq 0 ] || failed=1; \
		else \
			printf '%-8s %-18s %-8s\n' $${step%%/*} $${step#*/} "not run"; failed=1; \
		fi; \
	done; \
	exit $$failed
endef

signoff-summary:
	$(call step_summary,$(SIGNOFF_RUN_STATUS),$(SIGNOFF_STEPS))

release-summary:
	$(call step_summary,$(RELEASE_RUN_STATUS),$(RELEASE_STEPS))

# ============================================================================
# Sign-off and release runs
# ============================================================================

# Every release's whole sign-off run and own checks, each as soon as its
# build is done, and the checks across releases. Every step runs even if
# another failed, and the target fails if any did.
signoff-steps: $(addprefix run/,$(SIGNOFF_STEPS))

signoff:
	@rm -rf $(SIGNOFF_RUN_STATUS) && mkdir -p $(SIGNOFF_RUN_STATUS) && date +%s > $(SIGNOFF_RUN_STATUS)/start
	-$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-steps
	@$(MAKE) --no-print-directory signoff-summary

# The release bars on every configuration, on the build that make signoff
# left. Each run must end SIGNOFF PASS.
release-steps: $(addprefix run/,$(RELEASE_STEPS))

release:
	@rm -rf $(RELEASE_RUN_STATUS) && mkdir -p $(RELEASE_RUN_STATUS)
	-$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) release-steps
	@$(MAKE) --no-print-directory release-summary
