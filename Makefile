# ==============================================================================
# Makefile  Surigao-IDE flow, sign-off and test targets
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow

# Yosys's ABC hangs when TMPDIR is long and TERM is unset
export TMPDIR := /tmp

.PHONY: all synth-lane synth-lane-two-units place-lane synth-top check-floorplan early picture \
        early-lane early-top bench model test clean FORCE

all: place-lane synth-top

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

# The platform overwrites DONT_USE_CELLS in its own config, so the whole list
# goes on make's command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS     := $(MAKE) -C $(FLOW_HOME) NUM_CORES=8 DONT_USE_CELLS="$(DONT_USE)"
OPENROAD := openroad -exit -no_init -threads 8

# A stage reruns when the content of its inputs changes, not their dates. The
# stamp holds their hashes and is rewritten only when one differs.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "$(3)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# One own Tcl stage: level folder, script, result name
define stage
	@mkdir -p $(1)/logs $(1)/reports
	@echo "$(notdir $(1)): $(3)"
	@BUILD_DIR=$(1) DESIGN_NAME=$(notdir $(1)) SDC_FILE=flow/sdc/$(notdir $(1)).sdc DONT_USE="$(DONT_USE)" $(4) \
	    $(OPENROAD) flow/scripts/$(2).tcl > $(1)/logs/$(3).log 2>&1 \
	    || { tail -n 20 $(1)/logs/$(3).log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------

LANE     := build/ide_lane
LANE_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
MODES    := func shift capture mbist

$(LANE)/synth.sha: FORCE
	$(call stamp,$@,$(LANE_RTL) flow/ide_lane/config.mk,$(DONT_USE))

$(LANE)/1_synth.v: $(LANE)/synth.sha
	@echo "ide_lane: synthesis"
	@rm -rf $(LANE)/orfs && mkdir -p $(LANE)/logs $(LANE)/reports
	@$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ide_lane/config.mk WORK_HOME=$(CURDIR)/$(LANE)/orfs synth \
	    > $(LANE)/logs/1_synth.log 2>&1 || { tail -n 20 $(LANE)/logs/1_synth.log; exit 1; }
	@cp $(LANE)/orfs/reports/asap7/ide_lane/base/synth_stat.txt $(LANE)/reports/1_synth_stat.txt
	@cp $(LANE)/orfs/results/asap7/ide_lane/base/1_2_yosys.v $@

$(LANE)/floorplan.sha: $(LANE)/1_synth.v FORCE
	$(call stamp,$@,$< flow/scripts/setup.tcl flow/scripts/floorplan_lane.tcl)

$(LANE)/2_floorplan.odb: $(LANE)/floorplan.sha
	$(call stage,$(LANE),floorplan_lane,2_floorplan)

$(LANE)/pdn.sha: $(LANE)/2_floorplan.odb FORCE
	$(call stamp,$@,$< flow/scripts/setup.tcl flow/scripts/pdn_lane.tcl)

$(LANE)/3_pdn.odb: $(LANE)/pdn.sha
	$(call stage,$(LANE),pdn_lane,3_pdn)

$(LANE)/scan.sha: $(LANE)/3_pdn.odb FORCE
	$(call stamp,$@,$< flow/scripts/setup.tcl flow/scripts/scan_swap.tcl)

$(LANE)/4_scan.odb: $(LANE)/scan.sha
	$(call stage,$(LANE),scan_swap,4_scan)

$(LANE)/place.sha: $(LANE)/4_scan.odb FORCE
	$(call stamp,$@,$< flow/scripts/setup.tcl flow/scripts/place_lane.tcl flow/sdc/ide_lane.sdc,$(DONT_USE))

$(LANE)/5_place.odb: $(LANE)/place.sha
	$(call stage,$(LANE),place_lane,5_place)

# Slack of every mode on the placed lane
$(LANE)/report.sha: $(LANE)/5_place.odb FORCE
	$(call stamp,$@,$< flow/scripts/setup.tcl flow/scripts/report_mode.tcl flow/sdc/ide_lane.sdc)

$(LANE)/reports/5_place_%.txt: $(LANE)/report.sha
	$(call stage,$(LANE),report_mode,report_$*,REPORT_STAGE=5_place REPORT_MODE=$*)

$(LANE)/reports/timing_5_place.txt: $(foreach mode,$(MODES),$(LANE)/reports/5_place_$(mode).txt)
	@cat $^ > $@
	@cat $@

# Sizing study of ROUND_UNITS = 2, against the built lane's 1
LANE_TWO := build/ide_lane_two_units

$(LANE_TWO)/reports/1_synth_stat.txt: $(LANE)/synth.sha
	@echo "ide_lane, ROUND_UNITS = 2: synthesis"
	@rm -rf $(LANE_TWO) && mkdir -p $(LANE_TWO)/logs $(LANE_TWO)/reports
	@$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/ide_lane/config.mk WORK_HOME=$(CURDIR)/$(LANE_TWO)/orfs \
	    VERILOG_TOP_PARAMS="ROUND_UNITS 2" synth \
	    > $(LANE_TWO)/logs/1_synth.log 2>&1 || { tail -n 20 $(LANE_TWO)/logs/1_synth.log; exit 1; }
	@cp $(LANE_TWO)/orfs/reports/asap7/ide_lane/base/synth_stat.txt $@

synth-lane-two-units: $(LANE_TWO)/reports/1_synth_stat.txt

synth-lane:  $(LANE)/1_synth.v
place-lane:  $(LANE)/reports/timing_5_place.txt

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

# The flow stops at the netlist, because a database of the top needs the
# lane's LEF from the lane's later stages
TOP     := build/surigao_ide
TOP_RTL := $(LANE_RTL) $(sort $(wildcard rtl/top/*.sv))

TOP_SYNTH := $(TOP_RTL) flow/surigao_ide/config.mk flow/surigao_ide/ide_clock_gate_asap7.v \
             flow/scripts/synth_black_boxes.tcl

$(TOP)/synth.sha: FORCE
	$(call stamp,$@,$(TOP_SYNTH),$(DONT_USE))

$(TOP)/1_synth.v: $(TOP)/synth.sha
	@echo "surigao_ide: synthesis"
	@rm -rf $(TOP)/orfs && mkdir -p $(TOP)/logs $(TOP)/reports
	@$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/surigao_ide/config.mk WORK_HOME=$(CURDIR)/$(TOP)/orfs \
	    do-yosys-canonicalize do-yosys \
	    > $(TOP)/logs/1_synth.log 2>&1 || { tail -n 20 $(TOP)/logs/1_synth.log; exit 1; }
	@cp $(TOP)/orfs/reports/asap7/surigao_ide/base/synth_stat.txt $(TOP)/reports/1_synth_stat.txt
	@cp $(TOP)/orfs/results/asap7/surigao_ide/base/1_2_yosys.v $@

synth-top: $(TOP)/1_synth.v

include flow/top.mk

# ------------------------------------------------------------------------------
# Checks and tests
# ------------------------------------------------------------------------------

check-floorplan: $(LANE)/5_place.odb
	BUILD_DIR=$(LANE) $(OPENROAD) scripts/check_floorplan.tcl

early-lane: $(LANE)/5_place.odb
	signoff run signoff/ide_lane.toml -j 8 --early $(LANE)/5_place.odb

early-top: $(TOP)/1_synth.v
	signoff run signoff/surigao_ide.toml -j 8 --early $(TOP)/1_synth.v

early: early-lane early-top

# Picture of the placed lane for the README
picture: $(LANE)/5_place.odb
	STAGE_DB=$(LANE)/5_place.odb STAGE_DEF=$(LANE)/5_place.def $(OPENROAD) flow/scripts/write_def.tcl > $(LANE)/logs/write_def.log
	$${PYTHON_EXE:-python3} scripts/render_layout.py $(LANE)/5_place.def doc/images/ide_lane_placed.png

bench:
	signoff run signoff/surigao_ide.toml -j 6 --only lock,design,bench,mutants --out build/signoff/surigao_ide.bench

# Outside CI. rumur comes from the distribution's packages.
model:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C model/murphi

test:
	bash .ci/run

clean:
	rm -rf $(LANE) $(TOP)

FORCE:
