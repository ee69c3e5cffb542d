# Flat timing of the top with its lanes, and utilization and clock insertion of each level
BUILD ?= build
NUM_THREADS ?= 8
TIMING_CHECKS ?= $(BUILD)/checks

.PHONY: flat-timing flat-timing-planted level-report level-report-planted gate-enables model-compare liberty-revision

# Both levels as built in $(BUILD), which the back end must have taken to 6_final
flat-timing:
	NUM_THREADS=$(NUM_THREADS) flow/flat_timing.sh $(BUILD) $(TIMING_CHECKS)/flat_timing

# The top netlist without u_lane3 must fail on the lane count, a top SPEF
# that names a missing lane pin must fail on that line, a port reference
# inside lane 3 must fail on the reference, and a setup margin of 10 ns, which
# no path of the layout holds, must fail on the margin.
flat-timing-planted:
	mkdir -p $(TIMING_CHECKS)
	for plant in lane spef reference margin; do \
	  log=$(TIMING_CHECKS)/flat_timing_planted_$$plant.log; \
	  option=--planted=$$plant; margin=0.100; \
	  [ $$plant = margin ] && { option=; margin=10.0; }; \
	  if SETUP_MARGIN=$$margin MODES=func CORNERS=slow NUM_THREADS=1 flow/flat_timing.sh $(BUILD) \
	       $(TIMING_CHECKS)/flat_timing_planted_$$plant $$option > $$log 2>&1; then \
	    echo "flat-timing: the planted $$plant fault passed, so the check is broken"; exit 1; \
	  fi; \
	  expected="dpc_top holds 3 lanes"; \
	  [ $$plant = spef ] && expected="SPEF line not annotated: .*clk_core_planted"; \
	  [ $$plant = reference ] && expected="port reference u_lane3/.* of clk_core is inside u_lane3"; \
	  [ $$plant = margin ] && expected="setup slack [0-9.]* ns is below 10.0 ns"; \
	  grep "^FAIL func slow: .*$$expected" $$log || { tail -5 $$log; exit 1; }; \
	done

level-report:
	NUM_THREADS=$(NUM_THREADS) flow/level_report.sh $(BUILD) $(TIMING_CHECKS)/level_report

# The lane's fast SPEF with its clock port net renamed must fail on that line.
level-report-planted:
	mkdir -p $(TIMING_CHECKS)
	log=$(TIMING_CHECKS)/level_report_planted.log; \
	if NUM_THREADS=$(NUM_THREADS) flow/level_report.sh $(BUILD) $(TIMING_CHECKS)/level_report_planted --planted > $$log 2>&1; then \
	  echo "level-report: the planted SPEF passed, so the check is broken"; exit 1; \
	fi; \
	grep "^FAIL fast: .*SPEF line not annotated: .*clk_core_planted" $$log || { tail -5 $$log; exit 1; }

# Setup and hold slack of every clock-gate enable in the lane, slow and fast
gate-enables:
	mkdir -p $(TIMING_CHECKS)
	for corner in slow fast; do \
	  LEVEL=dpc_lane LEVEL_DIR=$(BUILD)/dpc_lane PLATFORM_TCL=$(BUILD)/platform/platform.tcl VIEW_CORNER=$$corner \
	    REPORT=$(TIMING_CHECKS)/gate_enables_$$corner.tsv openroad -no_init -exit -threads $(NUM_THREADS) flow/gate_enables.tcl \
	    || exit 1; \
	done

# Slack at the lane pins, flat against the lane model, func at slow and fast
model-compare:
	flow/model_compare.sh $(BUILD) $(TIMING_CHECKS)/model_compare

# Worst slack of both final netlists on the kit's stdcell Liberty 0.1.4 against 0.1.3
liberty-revision:
	flow/liberty_revision.sh $(BUILD) $(TIMING_CHECKS)/liberty_revision
