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
LEVELS := dpc_lane dpc_top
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

# Content stamps
# Every stage depends on a stamp of its inputs' content (scripts, constraints,
# sources and the stamp of the stage before), which is rewritten only when that
# content changes. A new checkout over a kept build folder then redoes only the
# stages whose inputs differ, whatever the files' dates. The stamp recipes run
# under make -n too, so a dry run lists exactly the stages that would run.
.PHONY: FORCE
FORCE:
stamp = +flow/stamp.sh $@ $(filter-out FORCE,$^)
stage_scripts = flow/setup.tcl $(PLATFORM_DIR)/content.sha

$(BUILD)/platform.stamp: flow/platform.sh FORCE
	$(stamp)

$(PLATFORM_TCL): $(BUILD)/platform.stamp
	flow/platform.sh $(PLATFORM_DIR)
	cd $(PLATFORM_DIR) && find . -type f ! -name content.sha -print0 | sort -z \
	  | xargs -0 sha256sum > content.sha

$(PLATFORM_DIR)/content.sha: | $(PLATFORM_TCL)

# Synthesis, one level at a time; the top reads the lane as a box.
.SECONDEXPANSION:
$(LEVELS:%=$(BUILD)/%/1_synth.stamp): $(BUILD)/%/1_synth.stamp: flow/synth.tcl $(LIST_DIR)/$$*.f $$(shell cat $(LIST_DIR)/$$*.f 2>/dev/null) \
    constraints/$$*_func.sdc $(PLATFORM_DIR)/content.sha FORCE
	$(stamp)

$(LEVELS:%=$(BUILD)/%/1_synth.v): $(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.stamp
	mkdir -p $(@D)/logs
	LEVEL=$* LEVEL_DIR=$(@D) PLATFORM_TCL=$(PLATFORM_TCL) FILELIST=$(LIST_DIR)/$*.f \
	  yosys -c flow/synth.tcl > $(@D)/logs/1_synth.log 2>&1 || (tail -20 $(@D)/logs/1_synth.log; exit 1)
	grep -E "cells$$|Chip area" $(@D)/reports/synth_stat.txt

LANE_VIEWS := $(BUILD)/dpc_lane/dpc_lane.lef $(foreach corner,slow typ fast,$(BUILD)/dpc_lane/dpc_lane_$(corner).lib)
stage_env = LEVEL=$* LEVEL_DIR=$(BUILD)/$* LANE_DIR=$(BUILD)/dpc_lane PLATFORM_TCL=$(PLATFORM_TCL)

# The top is floorplanned on the lane's views: the placed abstract here, the
# routed views once the back end is included.
TOP_LANE_STAMPS = $(BUILD)/dpc_lane/abstract.stamp
TOP_LANE_VIEWS = $(LANE_VIEWS)
top_inputs = $(if $(filter dpc_top,$*),$(TOP_LANE_STAMPS))

$(LEVELS:%=$(BUILD)/%/2_1_floorplan.stamp): $(BUILD)/%/2_1_floorplan.stamp: $(BUILD)/%/1_synth.stamp flow/floorplan.tcl $(stage_scripts) \
    flow/pins/$$*.pins $$(top_inputs) FORCE
	$(stamp)

$(LEVELS:%=$(BUILD)/%/2_1_floorplan.odb): $(BUILD)/%/2_1_floorplan.odb: $(BUILD)/%/2_1_floorplan.stamp | $(BUILD)/%/1_synth.v $$(if $$(filter dpc_top,$$*),$$(TOP_LANE_VIEWS))
	$(stage_env) $(OPENROAD) flow/floorplan.tcl > $(@D)/logs/2_1_floorplan.log 2>&1 || (tail -20 $(@D)/logs/2_1_floorplan.log; exit 1)

$(LEVELS:%=$(BUILD)/%/2_2_pdn.stamp): $(BUILD)/%/2_2_pdn.stamp: $(BUILD)/%/2_1_floorplan.stamp flow/pdn.tcl $(stage_scripts) FORCE
	$(stamp)

$(LEVELS:%=$(BUILD)/%/2_2_pdn.odb): $(BUILD)/%/2_2_pdn.odb: $(BUILD)/%/2_2_pdn.stamp | $(BUILD)/%/2_1_floorplan.odb
	$(stage_env) $(OPENROAD) flow/pdn.tcl > $(@D)/logs/2_2_pdn.log 2>&1 || (tail -20 $(@D)/logs/2_2_pdn.log; exit 1)

# The top's stages from placement on run inside flow/top_stage.tcl, which holds
# the top's own placement and repair settings.
stage_script = $(if $(filter dpc_top,$*),STAGE_SCRIPT=$(1) $(OPENROAD) flow/top_stage.tcl,$(OPENROAD) $(1))

$(LEVELS:%=$(BUILD)/%/3_place.stamp): $(BUILD)/%/3_place.stamp: $(BUILD)/%/2_2_pdn.stamp flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/seam_diodes.tcl constraints/$$*_func.sdc \
    $$(if $$(filter dpc_top,$$*),flow/top_stage.tcl) $(stage_scripts) FORCE
	$(stamp)

$(LEVELS:%=$(BUILD)/%/3_place.odb): $(BUILD)/%/3_place.odb: $(BUILD)/%/3_place.stamp | $(BUILD)/%/2_2_pdn.odb
	$(stage_env) QT_QPA_PLATFORM=offscreen $(call stage_script,flow/place.tcl) > $(@D)/logs/3_place.log 2>&1 || (tail -20 $(@D)/logs/3_place.log; exit 1)
	cat $(@D)/reports/3_place_summary.txt
	grep -A10 "GRT-0096" $(@D)/logs/3_place.log | grep "^Total"
	cat $(@D)/reports/3_place_global_route_wns.txt

# Lane views for the top, one corner a session
$(BUILD)/dpc_lane/abstract.stamp: $(BUILD)/dpc_lane/3_place.stamp flow/abstract.tcl flow/view_edges.tcl constraints/dpc_lane_func.sdc \
    $(stage_scripts) FORCE
	$(stamp)

$(BUILD)/dpc_lane/dpc_lane.lef: $(BUILD)/dpc_lane/abstract.stamp | $(BUILD)/dpc_lane/3_place.odb
	for corner in slow typ fast; do \
	  LEVEL=dpc_lane LEVEL_DIR=$(BUILD)/dpc_lane PLATFORM_TCL=$(PLATFORM_TCL) VIEW_CORNER=$$corner \
	    $(OPENROAD) flow/abstract.tcl > $(BUILD)/dpc_lane/logs/abstract_$$corner.log 2>&1 || exit 1; \
	done

$(foreach corner,slow typ fast,$(BUILD)/dpc_lane/dpc_lane_$(corner).lib): $(BUILD)/dpc_lane/dpc_lane_%.lib: | $(BUILD)/dpc_lane/dpc_lane.lef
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
