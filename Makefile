# Medick-DPC: flow stages come from flow/*.mk, checks and sign-off from here
include flow/flow.mk flow/handoff.mk

# The back end (clock tree to GDS) stays out of the landing checks, which place
# the top on the placed lane's abstract: .ci/run sets NO_BACKEND=1.
ifneq ($(NO_BACKEND),1)
-include flow/backend.mk
endif
include flow/checks_timing.mk flow/checks_sim.mk

SIGNOFF := signoff
OUT := $(BUILD)/signoff

.PHONY: all bench mutants coverage early signoff check-withdrawn-all pictures final-pictures \
        ci ci-bench ci-mutants ci-coverage ci-four-state ci-lane-place ci-floorplan ci-withdrawn ci-early \
        ci-antenna-planted

all: place

# Function checks on the sources
bench:
	$(SIGNOFF) run signoff/dpc_lane.toml --only lock,design,bench -j $(NUM_THREADS) --out $(OUT)/lane_bench
	$(SIGNOFF) run signoff/dpc_top.toml --only lock,design,bench -j $(NUM_THREADS) --out $(OUT)/top_bench

mutants:
	$(SIGNOFF) run signoff/dpc_top.toml --only mutants -j $(NUM_THREADS) --out $(OUT)/top_mutants

coverage:
	$(SIGNOFF) run signoff/dpc_top.toml --only coverage -j $(NUM_THREADS) --out $(OUT)/top_coverage

# Constraints and taps before routing, on the placed lane and the synthesized top
early:
	$(MAKE) LEVEL=dpc_lane place
	$(SIGNOFF) run signoff/dpc_lane.toml --early $(BUILD)/dpc_lane/3_place.odb -j $(NUM_THREADS)
	$(MAKE) LEVEL=dpc_top synth
	$(SIGNOFF) run signoff/dpc_top.toml --early $(BUILD)/dpc_top/1_synth.v -j $(NUM_THREADS)

# Both levels to GDS, the sign-off command at each level and the own checks.
# A release starts from an empty build folder.
signoff:
	flow/signoff.sh

check-withdrawn-all:
	flow/check_withdrawn.sh $(BUILD)/platform $(BUILD)/dpc_lane $(BUILD)/dpc_top

# Antennas on each final GDS, the gates and metal inside the SRAMs (and at the
# top inside the lanes) included, by the kit's antenna deck made stricter
# (flow/antenna_strict.sh). The planted target makes a small GDS whose gate has
# no diode, one whose diode is joined on Metal1, one whose diode is joined only
# on Metal2 and one whose plate is 210 times its gate, and wants the first and
# the third to fail, the second to pass and the last to pass with the gate
# listed as standing.
ANTENNA_THREADS ?= 4
ANTENNA_DIR := $(BUILD)/antenna_strict
.PHONY: antenna-strict-lane antenna-strict-top antenna-strict-planted
antenna-strict-lane:
	flow/antenna_strict.sh $(BUILD)/dpc_lane/6_final.gds dpc_lane $(ANTENNA_DIR)/dpc_lane $(ANTENNA_THREADS)

antenna-strict-top:
	flow/antenna_strict.sh $(BUILD)/dpc_top/6_final.gds dpc_top $(ANTENNA_DIR)/dpc_top $(ANTENNA_THREADS)

antenna-strict-planted:
	mkdir -p $(ANTENNA_DIR)/planted
	$${PYTHON_EXE:-python3} flow/antenna_planted.py $(ANTENNA_DIR)/planted/planted.gds
	@status=0; \
	for cell in bad_plate good_diode late_diode near_limit; do \
	  flow/antenna_strict.sh $(ANTENNA_DIR)/planted/planted.gds $$cell $(ANTENNA_DIR)/planted/$$cell 1; \
	  result=$$?; \
	  case $$cell:$$result in \
	    good_diode:0|bad_plate:1|late_diode:1) echo "antenna-strict-planted: $$cell gave $$result as planted";; \
	    near_limit:0) if grep -q "^standing 1 " $(ANTENNA_DIR)/planted/$$cell/antenna_strict.txt; then \
	        echo "antenna-strict-planted: $$cell gave 0 and one standing gate, as planted"; \
	      else echo "antenna-strict-planted: $$cell gave 0 without its standing gate"; status=1; fi;; \
	    *) echo "antenna-strict-planted: $$cell gave $$result, not as planted"; status=1;; \
	  esac; \
	done; \
	exit $$status

# Landing checks, one target a step of .ci/run
ci: ci-bench ci-mutants ci-coverage ci-four-state ci-lane-place ci-floorplan ci-withdrawn ci-early ci-antenna-planted

ci-bench: bench

ci-mutants: mutants

# The RTL is frozen, so coverage joins the landing checks.
ci-coverage: coverage

ci-four-state: four-state four-state-planted

ci-lane-place:
	$(MAKE) LEVEL=dpc_lane place
	LEVEL=dpc_lane LEVEL_DIR=$(BUILD)/dpc_lane PLATFORM_TCL=$(PLATFORM_TCL) \
	  flow/check_place.sh $(BUILD)/dpc_lane $(BUILD)/dpc_lane/logs

ci-floorplan: ci-lane-place
	$(MAKE) LEVEL=dpc_lane check-floorplan check-floorplan-planted

ci-withdrawn: ci-lane-place
	$(MAKE) LEVEL=dpc_top place
	flow/check_withdrawn.sh $(BUILD)/platform $(BUILD)/dpc_lane $(BUILD)/dpc_top
	flow/check_withdrawn.sh --planted $(BUILD)/check_withdrawn

ci-early: early

# The stricter antenna check on its planted GDS (the layouts are not built here)
ci-antenna-planted: antenna-strict-planted

# Pictures in runs/img, 1000 px wide in 64 colours (ImageMagick's convert)
pictures:
	mkdir -p $(BUILD)/pictures
	LEVEL=dpc_top LEVEL_DIR=$(BUILD)/dpc_top LANE_DIR=$(BUILD)/dpc_lane PLATFORM_TCL=$(PLATFORM_TCL) \
	  PICTURE_DB=$(BUILD)/dpc_top/3_place.odb PICTURE_RESOLUTION=1.8 PICTURE_FILE=$(BUILD)/pictures/dpc_top_place.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl
	convert $(BUILD)/pictures/dpc_top_place.png -resize 1000x -colors 64 runs/img/dpc_top_place.png

# Final layout pictures in runs/img, from the images that flow/final.tcl saves
final-pictures:
	convert $(BUILD)/dpc_lane/6_final.png -resize 1000x -colors 64 runs/img/dpc_lane_final.png
	convert $(BUILD)/dpc_top/6_final.png -resize 1000x -colors 64 runs/img/dpc_top_final.png
