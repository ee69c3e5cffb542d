# Physical flow of Medick-DPC: make LEVEL=dpc_lane place, make LEVEL=dpc_top place
LEVEL ?= dpc_lane
NUM_THREADS ?= 8
BUILD ?= build

export FLOW_HOME PDK_ROOT
export NUM_THREADS
# ABC hangs under a long TMPDIR, so synthesis gets a short one.
export TMPDIR := /tmp
PLATFORM_DIR := $(BUILD)/platform
PLATFORM_TCL := $(PLATFORM_DIR)/platform.tcl
LEVEL_DIR = $(BUILD)/$(LEVEL)
LIST_DIR ?= flow
OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)

# Every stage's checkpoint is kept.
.SECONDARY:

.PHONY: platform synth floorplan pdn place abstract check-withdrawn check-withdrawn-planted \
        check-floorplan check-floorplan-planted flow-clean

platform: $(PLATFORM_TCL)
synth: $(LEVEL_DIR)/1_synth.v
floorplan: $(LEVEL_DIR)/2_1_floorplan.odb
pdn: $(LEVEL_DIR)/2_2_pdn.odb
place: $(LEVEL_DIR)/3_place.odb
abstract: $(BUILD)/dpc_lane/dpc_lane.lef

$(PLATFORM_TCL): flow/platform.sh
	flow/platform.sh $(PLATFORM_DIR)

# Synthesis, one level at a time; the top reads the lane as a box.
.SECONDEXPANSION:
$(BUILD)/%/1_synth.v: flow/synth.tcl $(LIST_DIR)/$$*.f $$(shell cat $(LIST_DIR)/$$*.f 2>/dev/null) constraints/$$*_func.sdc $(PLATFORM_TCL)
	mkdir -p $(@D)/logs
	LEVEL=$* LEVEL_DIR=$(@D) PLATFORM_TCL=$(PLATFORM_TCL) FILELIST=$(LIST_DIR)/$*.f \
	  yosys -c flow/synth.tcl > $(@D)/logs/1_synth.log 2>&1 || (tail -20 $(@D)/logs/1_synth.log; exit 1)
	grep -E "cells$$|Chip area" $(@D)/reports/synth_stat.txt

LANE_VIEWS := $(BUILD)/dpc_lane/dpc_lane.lef $(foreach corner,slow typ fast,$(BUILD)/dpc_lane/dpc_lane_$(corner).lib)
stage_env = LEVEL=$* LEVEL_DIR=$(BUILD)/$* LANE_DIR=$(BUILD)/dpc_lane PLATFORM_TCL=$(PLATFORM_TCL)

$(BUILD)/%/2_1_floorplan.odb: $(BUILD)/%/1_synth.v flow/floorplan.tcl flow/setup.tcl $$(if $$(filter dpc_top,$$*),$(LANE_VIEWS))
	$(stage_env) $(OPENROAD) flow/floorplan.tcl > $(@D)/logs/2_1_floorplan.log 2>&1 || (tail -20 $(@D)/logs/2_1_floorplan.log; exit 1)

$(BUILD)/%/2_2_pdn.odb: $(BUILD)/%/2_1_floorplan.odb flow/pdn.tcl
	$(stage_env) $(OPENROAD) flow/pdn.tcl > $(@D)/logs/2_2_pdn.log 2>&1 || (tail -20 $(@D)/logs/2_2_pdn.log; exit 1)

$(BUILD)/%/3_place.odb: $(BUILD)/%/2_2_pdn.odb flow/place.tcl flow/scan_stitch.tcl constraints/$$*_func.sdc
	$(stage_env) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/place.tcl > $(@D)/logs/3_place.log 2>&1 || (tail -20 $(@D)/logs/3_place.log; exit 1)
	cat $(@D)/reports/3_place_summary.txt
	grep -A10 "GRT-0096" $(@D)/logs/3_place.log | grep "^Total"
	cat $(@D)/reports/3_place_global_route_wns.txt

# Lane views for the top, one corner a session
$(BUILD)/dpc_lane/dpc_lane.lef: $(BUILD)/dpc_lane/3_place.odb flow/abstract.tcl
	for corner in slow typ fast; do \
	  LEVEL=dpc_lane LEVEL_DIR=$(BUILD)/dpc_lane PLATFORM_TCL=$(PLATFORM_TCL) VIEW_CORNER=$$corner \
	    $(OPENROAD) flow/abstract.tcl > $(BUILD)/dpc_lane/logs/abstract_$$corner.log 2>&1 || exit 1; \
	done

$(BUILD)/dpc_lane/dpc_lane_%.lib: $(BUILD)/dpc_lane/dpc_lane.lef
	test -f $@

# Checks
check-withdrawn:
	flow/check_withdrawn.sh $(PLATFORM_DIR) $(LEVEL_DIR)

check-withdrawn-planted:
	flow/check_withdrawn.sh --planted $(BUILD)/check_withdrawn

level_env = LEVEL=$(LEVEL) LEVEL_DIR=$(LEVEL_DIR) LANE_DIR=$(BUILD)/dpc_lane PLATFORM_TCL=$(PLATFORM_TCL)

check-floorplan: $(LEVEL_DIR)/3_place.odb
	$(level_env) $(OPENROAD) flow/check_floorplan.tcl

# The planted fault turns one buffer strip upside down, which the check must report.
check-floorplan-planted: $(LEVEL_DIR)/3_place.odb
	if $(level_env) PLANT=1 $(OPENROAD) flow/check_floorplan.tcl > $(LEVEL_DIR)/logs/check_floorplan_planted.log 2>&1; then \
	  echo "check_floorplan: the planted fault passed, so the check is broken"; exit 1; fi
	grep -q "^FAIL .* is R180 with its pins facing north" $(LEVEL_DIR)/logs/check_floorplan_planted.log \
	  || grep -q "^FAIL .* faces " $(LEVEL_DIR)/logs/check_floorplan_planted.log \
	  || (echo "check_floorplan: failed for another reason"; tail $(LEVEL_DIR)/logs/check_floorplan_planted.log; exit 1)
	echo "check_floorplan: the planted fault fails as it should"

flow-clean:
	rm -rf $(LEVEL_DIR)
