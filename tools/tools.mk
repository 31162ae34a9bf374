# ----------------------------------------------------------------------------
# tools.mk  tool commands and their options for the flow
# ----------------------------------------------------------------------------

THREADS         ?= 8

# ============================================================================
# Synthesis
# ============================================================================

SYNTH           := gatesyn
SYNTH_SCRIPT    := tools/synth.tcl
SYNTH_RUN        = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_SDC_DIR   := /opt/signoff

# ============================================================================
# Place and route
# ============================================================================

PNR             := laypnr

# A layout stage: script, log
pnr_stage        = $(PNR) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1)

# ============================================================================
# Equivalence
# ============================================================================

EQCHECK         := eqcheck
EQCHECK_JOB     := tools/eqcheck_job.py
EQCHECK_WALL_S  := 1200

# The job folder is resolved first, because the checker refuses a path
# through a symbolic link: netlist, sources, folder
define equivalence_run
	$(PYTHON) $(EQCHECK_JOB) --netlist $(1) --top $(TOP) --sources $(2) \
		--kit $(KIT_OUT) --settings flow/settings.tcl --stages $(BUILD)/synth/stages \
		--out $(3) --wall $(EQCHECK_WALL_S) --threads $(THREADS)
	cd $$(realpath $(3)) && $(EQCHECK) --config job.yaml
endef

# ============================================================================
# Pictures and sign-off
# ============================================================================

VIEWER          := openroad
VIEWER_RUN       = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit
SIGNOFF         := signoff
