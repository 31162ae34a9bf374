# ----------------------------------------------------------------------------
# model_check.mk  Liberty views against the flat timing of the block
# ----------------------------------------------------------------------------

.PHONY: timing_model_check

STA               ?= sta

# One flat session a corner, SS and FF side by side, each about four minutes
# and 1 GB
timing_model_check: $(FINAL)/views/$(TOP)_SS.lib $(FINAL)/views/$(TOP)_FF.lib $(FINAL_NET) $(KIT_OUT)
	$(PYTHON) scripts/timing_model_check.py --liberty '$(FINAL)/views/$(TOP)_{corner}.lib' \
		--netlist $(FINAL_NET) --spef '$(FINAL)/views/$(TOP)_{corner}.spef' --sdc constraints/func.sdc \
		--top $(TOP) --sta $(STA) --work $(BUILD)/checks/timing_model --corner SS --corner FF
