# Metal-only change on the base top's routed database: make eco
# The base's sources and scripts stay as they are. The change's RTL and test
# edits are a patch that is applied to a copy, and the layout change is a
# script on the base's final database.
ECO_NAME := high_water
ECO_DIR := $(BUILD)/eco
ECO_TOP := $(BUILD)/dpc_top_eco
ECO_SOURCES := rtl/*.sv tb/*.sv model/*.sv design.json flow/dpc_top.f flow/dpc_lane.f

.PHONY: eco-copy eco-synth eco eco-bench eco-bench-base-rtl

eco-copy: $(ECO_DIR)/design.json
eco-synth: $(ECO_TOP)/1_synth.v
eco: $(ECO_TOP)/6_final.gds

# Patched copy of the sources
$(ECO_DIR)/copy.stamp: eco/$(ECO_NAME).patch flow/eco_copy.sh $(wildcard $(ECO_SOURCES)) FORCE
	$(stamp)

$(ECO_DIR)/design.json: $(ECO_DIR)/copy.stamp
	flow/eco_copy.sh eco/$(ECO_NAME).patch $(ECO_DIR)

# The patched bench on the patched copy, and on the base RTL, where it must fail
eco-bench: $(ECO_DIR)/design.json
	$(SIGNOFF) run signoff/dpc_top_eco.toml --only lock,design,bench -j $(NUM_THREADS) --out $(OUT)/eco_bench

eco-bench-base-rtl:
	flow/eco_copy.sh eco/$(ECO_NAME).patch $(BUILD)/eco_base_rtl --base-rtl
	if $(SIGNOFF) run signoff/dpc_top_eco.toml -D sources=$(BUILD)/eco_base_rtl --only bench -j $(NUM_THREADS) \
	     --out $(OUT)/eco_bench_base_rtl > $(BUILD)/eco_bench_base_rtl.log 2>&1; then \
	  echo "eco-bench-base-rtl: the patched bench passed on the base RTL"; exit 1; fi
	grep "fail run/test=" $(BUILD)/eco_bench_base_rtl.log
	echo "eco-bench-base-rtl: the patched bench fails on the base RTL as it should"

# Synthesis of the patched RTL, which the sign-off's equivalence check compares
# with the changed layout
$(ECO_TOP)/1_synth.stamp: $(ECO_DIR)/copy.stamp flow/synth.tcl constraints/dpc_top_func.sdc $(PLATFORM_DIR)/content.sha FORCE
	$(stamp)

$(ECO_TOP)/1_synth.v: $(ECO_TOP)/1_synth.stamp | $(ECO_DIR)/design.json $(PLATFORM_TCL)
	mkdir -p $(@D)/logs
	LEVEL=dpc_top LEVEL_DIR=$(@D) PLATFORM_TCL=$(PLATFORM_TCL) FILELIST=$(ECO_DIR)/dpc_top.f \
	  yosys -c flow/synth.tcl > $(@D)/logs/1_synth.log 2>&1 || (tail -20 $(@D)/logs/1_synth.log; exit 1)
	grep -E "cells$$|Chip area" $(@D)/reports/synth_stat.txt

# The change mapped onto spares and routed, then the final outputs
eco_env = LEVEL=dpc_top LEVEL_DIR=$(ECO_TOP) LANE_DIR=$(BUILD)/dpc_lane PLATFORM_TCL=$(PLATFORM_TCL) \
  ECO_BASE=$(BUILD)/dpc_top ECO_CHANGE=$(ECO_NAME) NUM_THREADS=$(NUM_THREADS)

$(ECO_TOP)/5_eco.stamp: $(BUILD)/dpc_top/6_final.stamp $(ECO_TOP)/1_synth.stamp eco/$(ECO_NAME).v eco/$(ECO_NAME).nets \
    $(wildcard flow/eco_spare*) flow/extract.tcl flow/split_nets.py $(stage_scripts) FORCE
	$(stamp)

$(ECO_TOP)/6_eco.odb: $(ECO_TOP)/5_eco.stamp | $(BUILD)/dpc_top/6_final.gds $(ECO_TOP)/1_synth.v
	$(eco_env) flow/eco_spare.sh > $(@D)/logs/6_eco.log 2>&1 || (tail -20 $(@D)/logs/6_eco.log; exit 1)
	cat $(@D)/logs/6_eco.log
	# A metal-only change keeps the scan chains, so their report carries over.
	cp $(BUILD)/dpc_top/reports/scan_chains.txt $(@D)/reports/scan_chains.txt

$(ECO_TOP)/6_final.stamp: $(ECO_TOP)/5_eco.stamp flow/final.tcl flow/extract.tcl flow/stream.py $(stage_scripts) FORCE
	$(stamp)

# The final stage reads a level's 5_3_touchup.odb, so the changed database
# stands in under that name.
$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.stamp | $(ECO_TOP)/6_eco.odb
	ln -sfn 6_eco.odb $(@D)/5_3_touchup.odb
	$(eco_env) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/final.tcl \
	  > $(@D)/logs/6_final.log 2>&1 || (tail -20 $(@D)/logs/6_final.log; exit 1)
	klayout -zz -r flow/stream.py -rd layout_def=$(@D)/6_final.def -rd top=dpc_top -rd platform=$(PLATFORM_DIR) -rd output=$@ \
	  -rd lane_gds=$(BUILD)/dpc_lane/6_final.gds > $(@D)/logs/6_stream.log 2>&1 || (tail -20 $(@D)/logs/6_stream.log; exit 1)
	cat $(@D)/reports/6_final_summary.txt

# Own checks on the changed top with its lanes
# A folder of links stands for a build whose top is the changed one, so the
# checks read it as they read the base build.
ECO_VIEW := $(BUILD)/eco_view
ECO_CHECKS := $(BUILD)/checks/eco

.PHONY: eco-view eco-checks eco-four-state

eco-view:
	mkdir -p $(ECO_VIEW)
	ln -sfn ../dpc_lane $(ECO_VIEW)/dpc_lane
	ln -sfn ../platform $(ECO_VIEW)/platform
	ln -sfn ../dpc_top_eco $(ECO_VIEW)/dpc_top

eco-checks: eco-view eco-four-state
	$(MAKE) --no-print-directory BUILD=$(ECO_VIEW) TIMING_CHECKS=$(ECO_CHECKS) SIM_CHECKS=$(ECO_CHECKS) NUM_THREADS=$(NUM_THREADS) \
	  flat-timing flat-timing-planted level-report level-report-planted scan-shift scan-shift-planted

# The four-state script reads its file list relative to the list, so it takes
# the patched copy's own design.json.
eco-four-state: $(ECO_DIR)/design.json
	tests/four_state/four_state.py --design $(ECO_DIR)/src/design.json --out $(ECO_CHECKS)/four_state
	mkdir -p $(ECO_CHECKS)
	for plant in noreset force; do \
	  log=$(ECO_CHECKS)/four_state_planted_$$plant.log; \
	  if tests/four_state/four_state.py --design $(ECO_DIR)/src/design.json \
	       --out $(ECO_CHECKS)/four_state_planted_$$plant --plant $$plant > $$log 2>&1; then \
	    echo "four-state: the planted $$plant fault passed, so the check is broken"; exit 1; \
	  fi; \
	  grep "control output unknown" $$log || { tail -5 $$log; exit 1; }; \
	done

# Spare maps of the routed lane, the base top and the changed top
