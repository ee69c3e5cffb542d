# Hand-off views of one make signoff run: make handoff
HANDOFF_DIR ?= $(BUILD)/handoff
handoff_levels := dpc_lane dpc_top
handoff_corners := slow typ fast
handoff_modes := func shift

.PHONY: handoff

handoff_inputs := \
  $(foreach level,$(handoff_levels), \
    $(BUILD)/$(level)/6_final.gds $(BUILD)/$(level)/6_final.v \
    $(foreach corner,$(handoff_corners),$(BUILD)/$(level)/6_final_$(corner).spef) \
    $(foreach mode,$(handoff_modes),constraints/$(level)_$(mode).sdc) flow/pins/$(level).pins) \
  $(BUILD)/dpc_lane/6_final.odb $(BUILD)/dpc_lane/dpc_lane.lef \
  $(foreach corner,$(handoff_corners),$(BUILD)/dpc_lane/dpc_lane_$(corner).lib) $(PLATFORM_TCL)

handoff_views := \
  $(foreach level,$(handoff_levels), \
    $(level).gds $(level).v $(foreach corner,$(handoff_corners),$(level)_$(corner).spef) \
    $(foreach mode,$(handoff_modes),$(level)_$(mode).sdc) $(level).pins) \
  dpc_lane.lef dpc_lane_supply.v $(foreach corner,$(handoff_corners),dpc_lane_$(corner).lib)

# The build's files are read by the recipe and are not prerequisites, so that
# make handoff never rebuilds a stage of the run that it collects.
handoff:
	@status=0; \
	for file in $(handoff_inputs); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; status=1; }; \
	done; \
	exit $$status
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)

# Layouts, netlists, parasitics, constraints and pin order
	for level in $(handoff_levels); do \
	  cp $(BUILD)/$$level/6_final.gds $(HANDOFF_DIR)/$$level.gds || exit 1; \
	  cp $(BUILD)/$$level/6_final.v $(HANDOFF_DIR)/$$level.v || exit 1; \
	  for corner in $(handoff_corners); do \
	    cp $(BUILD)/$$level/6_final_$$corner.spef $(HANDOFF_DIR)/$${level}_$$corner.spef || exit 1; \
	  done; \
	  for mode in $(handoff_modes); do \
	    cp constraints/$${level}_$$mode.sdc $(HANDOFF_DIR)/ || exit 1; \
	  done; \
	  cp flow/pins/$$level.pins $(HANDOFF_DIR)/ || exit 1; \
	done

# Lane abstract with antenna areas, timing models and supply netlist
	LEVEL_DIR=$(BUILD)/dpc_lane PLATFORM_TCL=$(PLATFORM_TCL) LEF_OUT=$(HANDOFF_DIR)/dpc_lane.lef \
	  $(OPENROAD) flow/lane_lef_antenna.tcl
	cp $(foreach corner,$(handoff_corners),$(BUILD)/dpc_lane/dpc_lane_$(corner).lib) $(HANDOFF_DIR)/
	LEVEL_DIR=$(BUILD)/dpc_lane NETLIST=$(HANDOFF_DIR)/dpc_lane_supply.v $(OPENROAD) flow/lane_supply_netlist.tcl

# Every view present, with antenna areas and supplies where they belong
	@status=0; \
	for view in $(handoff_views); do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "handoff: view $$view is missing or empty"; status=1; }; \
	done; \
	grep -q "ANTENNAGATEAREA" $(HANDOFF_DIR)/dpc_lane.lef || { echo "handoff: dpc_lane.lef has no antenna areas"; status=1; }; \
	grep -q "^ inout VDD;" $(HANDOFF_DIR)/dpc_lane_supply.v || { echo "handoff: dpc_lane_supply.v has no VDD"; status=1; }; \
	exit $$status
	cd $(HANDOFF_DIR) && sha256sum $(handoff_views) > SHA256SUMS
	@echo "handoff: $(words $(handoff_views)) views of $(BUILD) in $(HANDOFF_DIR)"
