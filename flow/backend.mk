# Clock tree, routing, GDS and the lane's hand-off views: make LEVEL=dpc_lane views
.PHONY: cts route eco final views

cts: $(LEVEL_DIR)/4_cts.odb
route: $(LEVEL_DIR)/5_route.odb
eco: $(LEVEL_DIR)/5_2_eco.odb
final: $(LEVEL_DIR)/6_final.gds
views: $(BUILD)/dpc_lane/views.done

$(BUILD)/%/4_cts.odb: $(BUILD)/%/3_place.odb flow/cts.tcl $$(if $$(filter dpc_top,$$*),flow/cts_top.tcl) constraints/$$*_func.sdc
	$(stage_env) $(OPENROAD) flow/cts.tcl > $(@D)/logs/4_cts.log 2>&1 || (tail -20 $(@D)/logs/4_cts.log; exit 1)
	cat $(@D)/reports/4_cts_summary.txt

$(BUILD)/%/5_route.odb: $(BUILD)/%/4_cts.odb flow/route.tcl
	$(stage_env) $(OPENROAD) flow/route.tcl > $(@D)/logs/5_route.log 2>&1 || (tail -20 $(@D)/logs/5_route.log; exit 1)
	cat $(@D)/reports/5_route_summary.txt

$(BUILD)/%/5_2_eco.odb: $(BUILD)/%/5_route.odb flow/eco.tcl
	$(stage_env) $(OPENROAD) flow/eco.tcl > $(@D)/logs/5_2_eco.log 2>&1 || (tail -20 $(@D)/logs/5_2_eco.log; exit 1)
	cat $(@D)/reports/5_2_eco_summary.txt

$(BUILD)/%/6_final.gds: $(BUILD)/%/5_2_eco.odb flow/final.tcl flow/stream.py
	$(stage_env) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/final.tcl > $(@D)/logs/6_final.log 2>&1 \
	  || (tail -20 $(@D)/logs/6_final.log; exit 1)
	klayout -zz -r flow/stream.py -rd layout_def=$(@D)/6_final.def -rd top=$* -rd platform=$(PLATFORM_DIR) -rd output=$@ \
	  $(if $(filter dpc_top,$*),-rd lane_gds=$(BUILD)/dpc_lane/6_final.gds) \
	  > $(@D)/logs/6_stream.log 2>&1 || (tail -20 $(@D)/logs/6_stream.log; exit 1)
	cat $(@D)/reports/6_final_summary.txt

# Routed lane views, one corner a session, in place of the placed abstract
$(BUILD)/dpc_lane/views.done: $(BUILD)/dpc_lane/6_final.gds flow/views.tcl | $(BUILD)/dpc_lane/dpc_lane.lef
	for corner in slow typ fast; do \
	  LEVEL=dpc_lane LEVEL_DIR=$(BUILD)/dpc_lane PLATFORM_TCL=$(PLATFORM_TCL) VIEW_CORNER=$$corner \
	    $(OPENROAD) flow/views.tcl > $(BUILD)/dpc_lane/logs/views_$$corner.log 2>&1 || exit 1; \
	done
	touch $@

# The top is floorplanned on the routed lane's views.
$(BUILD)/dpc_top/2_1_floorplan.odb: $(BUILD)/dpc_lane/views.done
