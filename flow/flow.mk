# l2x_slice flow: synthesis in OpenROAD-flow-scripts, then own OpenROAD stages
#
# Include from the top Makefile with:  include flow/flow.mk

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_BUILD := build/l2x_slice
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_REPORTS := $(FLOW_BUILD)/reports

# The stage scripts read and write the databases in LAYOUT_DIR, so that a
# make run with another FLOW_BUILD (the final revision's) lays out there.
LAYOUT_DIR = $(FLOW_BUILD)
export FLOW_HOME NUM_CORES LAYOUT_DIR

# The platform sets DONT_USE_CELLS with '=', so the list is given here.
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/orfs \
    NUM_CORES=$(NUM_CORES) \
    VERILOG_FILES="$(abspath $(FLOW_RTL))" \
    DONT_USE_CELLS="$(FLOW_DONT_USE)"

# sources, overridable for a trial netlist
FLOW_RTL ?= $(sort $(wildcard rtl/*.v))

ORFS_RESULTS := $(FLOW_BUILD)/orfs/results/asap7/l2x_slice/base

OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# Measure a command: its start, wall time and peak resident memory go to
# build/backend/stages.txt as one line; 1 stage name, 2 layout folder
stage_meter = scripts/meter.sh $(1) $(2)

# run one stage script, with its log
define flow_stage
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS) build/backend
	@echo "stage $(1)"
	@set -o pipefail; $(call stage_meter,$(1),$(FLOW_BUILD)) $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(FLOW_LOGS)/$(1).log
endef

.PHONY: synth floorplan place place-ci flow-reports clean-flow

# synthesis
synth: $(FLOW_BUILD)/1_synth.v

$(FLOW_BUILD)/1_synth.v: $(FLOW_RTL) flow/config.mk flow/synth.tcl constraints/l2x_slice_func.sdc
	@mkdir -p $(FLOW_BUILD) build/backend
	$(ORFS) clean_synth
	$(call stage_meter,synth,$(FLOW_BUILD)) $(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# floorplan: outline, macros, pins, taps, power grid
floorplan: $(FLOW_BUILD)/2_5_pdn.odb

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl flow/floorplan_inputs.tcl flow/setup.tcl flow/settings.tcl
	$(call flow_stage,floorplan)

$(FLOW_BUILD)/2_2_macros.odb: $(FLOW_BUILD)/2_1_floorplan.odb flow/macros.tcl flow/floorplan_inputs.tcl
	$(call flow_stage,macros)

$(FLOW_BUILD)/2_3_pins.odb: $(FLOW_BUILD)/2_2_macros.odb flow/pins.tcl flow/floorplan_inputs.tcl
	$(call flow_stage,pins)

$(FLOW_BUILD)/2_4_taps.odb: $(FLOW_BUILD)/2_3_pins.odb flow/taps.tcl
	$(call flow_stage,taps)

$(FLOW_BUILD)/2_5_pdn.odb: $(FLOW_BUILD)/2_4_taps.odb flow/pdn.tcl
	$(call flow_stage,pdn)

# placement: scan, global placement and chains, detailed placement, repair
place: $(FLOW_BUILD)/3_5_repair.odb

$(FLOW_BUILD)/3_1_scan.odb: $(FLOW_BUILD)/2_5_pdn.odb flow/scan.tcl
	$(call flow_stage,scan)

$(FLOW_BUILD)/3_3_gpl.odb: $(FLOW_BUILD)/3_1_scan.odb flow/gpl.tcl
	$(call flow_stage,gpl)

$(FLOW_BUILD)/3_4_dpl.odb: $(FLOW_BUILD)/3_3_gpl.odb flow/dpl.tcl
	$(call flow_stage,dpl)

$(FLOW_BUILD)/3_5_repair.odb: $(FLOW_BUILD)/3_4_dpl.odb flow/repair.tcl
	$(call flow_stage,repair)

# Continuous integration stops at global placement and checks the
# constraints, macros, supplies, floorplan and scan chains there.
place-ci: $(FLOW_BUILD)/3_3_gpl.odb
	@echo "check placed database"
	@set -o pipefail; CHECK_STAGE=3_3_gpl $(OPENROAD) flow/check_placed.tcl 2>&1 | tee $(FLOW_LOGS)/check_placed.log
	@if grep -q "STA-.*not found\|ERROR" $(FLOW_LOGS)/check_placed.log; then echo "constraint or tool error in check_placed.log"; exit 1; fi
	@echo "check floorplan"
	@set -o pipefail; DB=$(FLOW_BUILD)/3_3_gpl.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/check_floorplan.log

# reports on the repaired placement
flow-reports: $(FLOW_BUILD)/3_5_repair.odb $(FLOW_REPORTS)/placement.png
	@mkdir -p $(FLOW_REPORTS)
	@set -o pipefail; DB=$(FLOW_BUILD)/3_3_gpl.odb $(OPENROAD) scripts/utilization.tcl 2>&1 | tee $(FLOW_REPORTS)/utilization.rpt
	@set -o pipefail; DB=$(FLOW_BUILD)/3_5_repair.odb $(OPENROAD) scripts/slvt_share.tcl 2>&1 | tee $(FLOW_REPORTS)/slvt_share.rpt
	@set -o pipefail; REPORT_STAGE=3_5_repair $(OPENROAD) flow/report_placed.tcl 2>&1 | tee $(FLOW_REPORTS)/placed.rpt

# small placement picture
$(FLOW_REPORTS)/placement.png: $(FLOW_BUILD)/3_5_repair.odb flow/image.tcl
	@mkdir -p $(FLOW_REPORTS)
	$(OPENROAD) flow/image.tcl

clean-flow:
	rm -rf $(FLOW_BUILD)
