# Clock tree, routing, GDS and the lane's hand-off views: make LEVEL=dpc_lane views
.PHONY: cts route eco touchup final views

cts: $(LEVEL_DIR)/4_cts.odb
route: $(LEVEL_DIR)/5_route.odb
eco: $(LEVEL_DIR)/5_2_eco.odb
touchup: $(LEVEL_DIR)/5_3_touchup.odb
final: $(LEVEL_DIR)/6_final.gds
views: $(BUILD)/dpc_lane/views.done

$(LEVELS:%=$(BUILD)/%/4_cts.stamp): $(BUILD)/%/4_cts.stamp: $(BUILD)/%/3_place.stamp flow/cts.tcl flow/spare_hold.tcl $$(if $$(filter dpc_top,$$*),flow/cts_top.tcl flow/top_stage.tcl) \
    constraints/$$*_func.sdc $(stage_scripts) FORCE
	$(stamp)

$(LEVELS:%=$(BUILD)/%/4_cts.odb): $(BUILD)/%/4_cts.odb: $(BUILD)/%/4_cts.stamp | $(BUILD)/%/3_place.odb
	$(stage_env) $(call stage_script,flow/cts.tcl) > $(@D)/logs/4_cts.log 2>&1 || (tail -20 $(@D)/logs/4_cts.log; exit 1)
	cat $(@D)/reports/4_cts_summary.txt

$(LEVELS:%=$(BUILD)/%/5_route.stamp): $(BUILD)/%/5_route.stamp: $(BUILD)/%/4_cts.stamp flow/route.tcl flow/spare_hold.tcl flow/antenna_repair.tcl flow/input_diodes.tcl $$(if $$(filter dpc_top,$$*),flow/lane_antennas.tcl flow/top_stage.tcl) \
    flow/extract.tcl constraints/$$*_func.sdc $(stage_scripts) FORCE
	$(stamp)

$(LEVELS:%=$(BUILD)/%/5_route.odb): $(BUILD)/%/5_route.odb: $(BUILD)/%/5_route.stamp | $(BUILD)/%/4_cts.odb
	$(stage_env) $(call stage_script,flow/route.tcl) > $(@D)/logs/5_route.log 2>&1 || (tail -20 $(@D)/logs/5_route.log; exit 1)
	cat $(@D)/reports/5_route_summary.txt

$(LEVELS:%=$(BUILD)/%/5_2_eco.stamp): $(BUILD)/%/5_2_eco.stamp: $(BUILD)/%/5_route.stamp $$(if $$(filter dpc_top,$$*),flow/top_stage.tcl) flow/eco.tcl flow/spare_hold.tcl flow/eco_procs.tcl flow/antenna_repair.tcl flow/input_diodes.tcl flow/extract.tcl flow/split_nets.py constraints/$$*_func.sdc \
    $(stage_scripts) FORCE
	$(stamp)

$(LEVELS:%=$(BUILD)/%/5_2_eco.odb): $(BUILD)/%/5_2_eco.odb: $(BUILD)/%/5_2_eco.stamp | $(BUILD)/%/5_route.odb
	$(stage_env) $(call stage_script,flow/eco.tcl) > $(@D)/logs/5_2_eco.log 2>&1 || (tail -20 $(@D)/logs/5_2_eco.log; exit 1)
	cat $(@D)/reports/5_2_eco_summary.txt

# Touch-up rounds on the extracted wiring, each in a session of its own, until
# a round finds nothing to repair or the rounds run out
TOUCHUP_ROUNDS ?= 4
$(LEVELS:%=$(BUILD)/%/5_3_touchup.stamp): $(BUILD)/%/5_3_touchup.stamp: $(BUILD)/%/5_2_eco.stamp $$(if $$(filter dpc_top,$$*),flow/top_stage.tcl) flow/touchup.tcl flow/spare_hold.tcl flow/eco_procs.tcl flow/antenna_repair.tcl flow/input_diodes.tcl flow/extract.tcl flow/split_nets.py flow/pin_limits.py \
    constraints/$$*_func.sdc $(stage_scripts) FORCE
	$(stamp)

$(LEVELS:%=$(BUILD)/%/5_3_touchup.odb): $(BUILD)/%/5_3_touchup.odb: $(BUILD)/%/5_3_touchup.stamp | $(BUILD)/%/5_2_eco.odb
	rm -f $(@D)/5_3_touchup_*.odb $(@D)/reports/5_3_touchup_*.txt
	cp $(@D)/5_2_eco.odb $(@D)/5_3_touchup_0.odb
	for corner in slow typ fast; do cp $(@D)/5_2_eco_$$corner.spef $(@D)/5_3_touchup_0_$$corner.spef; done
	for round in $$(seq 1 $(TOUCHUP_ROUNDS)); do \
	  $(stage_env) TOUCHUP_ROUND=$$round $(call stage_script,flow/touchup.tcl) > $(@D)/logs/5_3_touchup_$$round.log 2>&1 \
	    || { tail -20 $(@D)/logs/5_3_touchup_$$round.log; exit 1; }; \
	  cat $(@D)/reports/5_3_touchup_$$round.txt; \
	  last=$$round; \
	  grep -q "^repaired 0$$" $(@D)/reports/5_3_touchup_$$round.txt && break; \
	done; \
	cp $(@D)/5_3_touchup_$$last.odb $@

$(LEVELS:%=$(BUILD)/%/6_final.stamp): $(BUILD)/%/6_final.stamp: $(BUILD)/%/5_3_touchup.stamp flow/final.tcl flow/input_diodes.tcl flow/extract.tcl flow/stream.py \
    $$(if $$(filter dpc_top,$$*),$(BUILD)/dpc_lane/6_final.stamp) $(stage_scripts) FORCE
	$(stamp)

$(LEVELS:%=$(BUILD)/%/6_final.gds): $(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.stamp | $(BUILD)/%/5_3_touchup.odb
	$(stage_env) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/final.tcl > $(@D)/logs/6_final.log 2>&1 \
	  || (tail -20 $(@D)/logs/6_final.log; exit 1)
	klayout -zz -r flow/stream.py -rd layout_def=$(@D)/6_final.def -rd top=$* -rd platform=$(PLATFORM_DIR) -rd output=$@ \
	  $(if $(filter dpc_top,$*),-rd lane_gds=$(BUILD)/dpc_lane/6_final.gds) \
	  > $(@D)/logs/6_stream.log 2>&1 || (tail -20 $(@D)/logs/6_stream.log; exit 1)
	cat $(@D)/reports/6_final_summary.txt

# Routed lane views, one corner a session, in place of the placed abstract
$(BUILD)/dpc_lane/views.stamp: $(BUILD)/dpc_lane/6_final.stamp flow/views.tcl flow/view_edges.tcl flow/lane_lef_antenna.tcl \
    constraints/dpc_lane_func.sdc $(stage_scripts) FORCE
	$(stamp)

$(BUILD)/dpc_lane/views.done: $(BUILD)/dpc_lane/views.stamp | $(BUILD)/dpc_lane/6_final.gds $(BUILD)/dpc_lane/dpc_lane.lef
	for corner in slow typ fast; do \
	  LEVEL=dpc_lane LEVEL_DIR=$(BUILD)/dpc_lane PLATFORM_TCL=$(PLATFORM_TCL) VIEW_CORNER=$$corner \
	    $(OPENROAD) flow/views.tcl > $(BUILD)/dpc_lane/logs/views_$$corner.log 2>&1 || exit 1; \
	done
	LEVEL_DIR=$(BUILD)/dpc_lane PLATFORM_TCL=$(PLATFORM_TCL) $(OPENROAD) flow/lane_lef_antenna.tcl \
	  > $(BUILD)/dpc_lane/logs/lane_lef_antenna.log 2>&1 || (tail -20 $(BUILD)/dpc_lane/logs/lane_lef_antenna.log; exit 1)
	touch $@

# The top is floorplanned on the routed lane's views.
TOP_LANE_STAMPS += $(BUILD)/dpc_lane/views.stamp
TOP_LANE_VIEWS += $(BUILD)/dpc_lane/views.done
