# ==============================================================================
# config.mk  surigao_ide synthesis settings for the flow
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The lanes are hardened apart and stay black boxes here. The clock mux
# wrapper is replaced by its kit cells.
export PLATFORM          = asap7
export DESIGN_NAME       = surigao_ide
export VERILOG_FILES     = $(filter-out %/ide_clock_mux.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
                           $(PROJECT_ROOT)/flow/common/ide_clock_mux_asap7.v \
                           $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv)) \
                           $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE          = $(PROJECT_ROOT)/flow/sdc/surigao_ide.sdc
export SIGNOFF_MODE      = func

export SYNTH_BLACKBOXES       = ide_lane
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/scripts/synth_canonicalize_top.tcl

export ADDITIONAL_LEFS   = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                           $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                           $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# LVT first and no SLVT, as for the lane
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# As for the lane: plain gates and the delay script map faster logic
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
