# ==============================================================================
# config.mk  ide_lane synthesis settings for the flow
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = ide_lane
export VERILOG_FILES   = $(filter-out %/ide_clock_mux.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
                         $(PROJECT_ROOT)/flow/common/ide_clock_mux_asap7.v \
                         $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv))
export SDC_FILE        = $(PROJECT_ROOT)/flow/sdc/ide_lane.sdc
export SIGNOFF_MODE    = func

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# LVT, named first, gives the flops and clock buffers. The lane closes at
# placement without SLVT, which may take at most 35% of the cells.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# The stock adder map gives slow ripple adders at this size. Plain gates and
# the delay script map faster.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
