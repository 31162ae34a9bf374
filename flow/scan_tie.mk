# ----------------------------------------------------------------------------
# scan_tie.mk  scan outputs of every release's RTL held low in every mode
# ----------------------------------------------------------------------------

.PHONY: scan-tie scan-tie-bad

SCAN_TIE_RELEASES ?= 1.0 1.1 2.0 2.1 3.0
SCAN_TIE_WORK     ?= $(BUILD)/checks/scan_tie

SCAN_TIE_DESIGN_1.0 ?= design.json
SCAN_TIE_DESIGN_1.1 ?= $(ECO1_DESIGN)
SCAN_TIE_DESIGN_2.0 ?= $(GRADE_DESIGN)
SCAN_TIE_DESIGN_2.1 ?= $(GE1_DESIGN)
SCAN_TIE_DESIGN_3.0 ?= $(COMPACT_DESIGN)

# ============================================================================
# The RTL of every release
# ============================================================================

# Each release runs even when an earlier one failed, and the target fails
# at the end
scan-tie: $(ECO1_DESIGN) $(GRADE_DESIGN) $(GE1_DESIGN) $(COMPACT_DESIGN)
	@status=0; \
	$(foreach release,$(SCAN_TIE_RELEASES), \
	$(PYTHON) scripts/scan_tie.py --design $(SCAN_TIE_DESIGN_$(release)) --label $(release) \
		--work $(SCAN_TIE_WORK) || status=1;) \
	exit $$status

# ============================================================================
# Bad inputs
# ============================================================================

# The 1.0 RTL with the tie removed must fail on unknown scan outputs from the
# first sample on, and with scan_in passed through on the scan inputs' values
SCAN_TIE_BAD_untied  := ^CHECK scan_tie FAIL untied, .*, [0-9]+ samples of scan_out: [0-9]+ not 0000, first phase=reset edge=clk_rise scan_out=z{16} scan_in=
SCAN_TIE_BAD_through := ^CHECK scan_tie FAIL through, .*, [0-9]+ samples of scan_out: [0-9]+ not 0000, first phase=reset .*scan_out=([01]{16}) scan_in=\1 at 

scan-tie-bad:
	@mkdir -p $(SCAN_TIE_WORK)/bad
	@status=0; \
	for fault in untied through; do \
		log=$(SCAN_TIE_WORK)/bad/$$fault.log; \
		$(PYTHON) scripts/scan_tie.py --patch tests/cases/scan_tie/$$fault.patch --label $$fault \
			--work $(SCAN_TIE_WORK)/bad > $$log 2>&1; code=$$?; \
		cat $$log; \
		case $$fault in untied) pattern='$(SCAN_TIE_BAD_untied)' ;; through) pattern='$(SCAN_TIE_BAD_through)' ;; esac; \
		if [ $$code -eq 1 ] && tail -n 1 $$log | grep -Eq "$$pattern"; then \
			echo "scan_tie: the 1.0 RTL with $$fault.patch fails, as it must"; \
		else \
			echo "scan_tie: the 1.0 RTL with $$fault.patch did not fail as expected"; status=1; \
		fi; \
	done; \
	exit $$status
