# ----------------------------------------------------------------------------
# views_check.mk  checks of the abstract LEF and the pin-order view
# ----------------------------------------------------------------------------

.PHONY: lef_check pin_order_check

ABSTRACT_LEF := $(FINAL)/views/$(TOP).lef
PIN_ORDER    := $(FINAL)/views/pin_order.txt

# The final stage writes both views beside its database
$(ABSTRACT_LEF) $(PIN_ORDER): $(FINAL)/$(TOP).odb

# Whole command lines, so that the sign-off target can run them as well
LEF_CHECK_CMD       = $(PYTHON) scripts/lef_check.py --lef $(ABSTRACT_LEF) --pin-order $(PIN_ORDER) \
                      --tech $(BUILD)/kit/tech.lef --top $(TOP)
PIN_ORDER_CHECK_CMD = $(PYTHON) scripts/pin_order_check.py --pin-order $(PIN_ORDER) --def $(FINAL)/$(TOP).def

lef_check: $(ABSTRACT_LEF) $(PIN_ORDER) $(KIT_OUT)
	$(LEF_CHECK_CMD)

pin_order_check: $(PIN_ORDER) $(FINAL)/$(TOP).def
	$(PIN_ORDER_CHECK_CMD)
