# ----------------------------------------------------------------------------
# views.mk  hand-off views of a final database and their checks
# ----------------------------------------------------------------------------
#
# The main flow includes it for build/final. The ECO's stages run it from
# their own folder, where build, constraints and the kit are that variant's.

.PHONY: views gds final-views

FINAL       ?= $(BUILD)/final
FINAL_DEF   := $(FINAL)/$(TOP).def
FINAL_NET   := $(FINAL)/$(TOP).v
FINAL_GDS   := $(FINAL)/$(TOP).gds
CORNERS     := SS TT FF
TIMING_VIEWS := $(foreach corner,$(CORNERS),$(FINAL)/views/$(TOP)_$(corner).lib)

CELL_FLAVOURS ?= R L
CELL_LEFS   := $(foreach flavour,$(CELL_FLAVOURS),$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_GDS    := $(foreach flavour,$(CELL_FLAVOURS),$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
MACRO_LEFS  := $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46,$(PLATFORM)/lef/$(macro).lef)

# Each corner's Liberty view comes from a session of its own
views: $(TIMING_VIEWS)

$(FINAL)/views/$(TOP)_%.lib: $(FINAL)/$(TOP).odb flow/timing_model.tcl
	VIEW_CORNER=$* $(call pnr_stage,flow/timing_model.tcl,$(FINAL)/timing_model_$*.log) > /dev/null \
		|| { tail -30 $(FINAL)/timing_model_$*.log; exit 1; }

# The macros have no layout in the kit and stay black boxes in the GDS
gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL)/$(TOP).odb flow/gds_merge.py $(KIT_OUT)
	$(PYTHON) flow/gds_merge.py --def $(FINAL_DEF) --top $(TOP) --lyt $(BUILD)/kit/asap7.lyt \
		--lef $(BUILD)/kit/tech.lef $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
		--allow-empty 'fake.*' --out $@ > $(FINAL)/gds_merge.log || { tail -20 $(FINAL)/gds_merge.log; exit 1; }
	@tail -1 $(FINAL)/gds_merge.log

LAYOUT_PNG  := $(FINAL)/views/layout.png

$(LAYOUT_PNG): $(FINAL)/$(TOP).odb flow/picture.tcl
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ $(VIEWER) flow/picture.tcl > $(FINAL)/picture.log 2>&1 \
		|| { tail -20 $(FINAL)/picture.log; exit 1; }

# Checks of the hand-off views: constraints read back, abstract, pin order and
# the Liberty views against flat timing
include flow/handoff.mk flow/views_check.mk flow/model_check.mk

final-views: $(FINAL_GDS) $(TIMING_VIEWS) $(LAYOUT_PNG) handoff_sdc_check lef_check pin_order_check timing_model_check
