# ----------------------------------------------------------------------------
# common.mk  names shared by the flow and by the ECO's stages
# ----------------------------------------------------------------------------

TOP        := vouzela_fw
BUILD      := build
FLOW_HOME  ?= /opt/orfs/flow
PLATFORM   := $(FLOW_HOME)/platforms/asap7
STAMPS     := $(BUILD)/stamps
PYTHON     := python3
PYTHON_EXE ?= python3
SIGNOFF    := signoff
VIEWER     := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# A timing script in the open timer, from the DEF: script, log
open_stage  = openroad -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1)

SETTINGS   := flow/settings.tcl flow/checks.tcl $(BUILD)/kit/kit.tcl $(VARIANT_SETTINGS) $(VARIANT_BASE_SETTINGS)
SDC        := constraints/func.sdc constraints/shift.sdc
KIT_OUT    := $(BUILD)/kit/kit.tcl
