# Scan shift on the final netlists and the four-state run on the RTL
BUILD ?= build
SIM_CHECKS := $(BUILD)/checks
SCAN_SHIFT_TIMEOUT ?= 900

.PHONY: scan-shift scan-shift-planted four-state four-state-planted

# Both levels as built in $(BUILD), which the back end must have taken to 6_final
scan-shift:
	tests/scan_shift/scan_shift.py --level dpc_lane --build $(BUILD) --out $(SIM_CHECKS)/scan_shift_lane
	tests/scan_shift/scan_shift.py --level dpc_top --build $(BUILD) --out $(SIM_CHECKS)/scan_shift_top \
	  --timeout $(SCAN_SHIFT_TIMEOUT)

# A flop held at 0 in the middle of lane chain 1, lane chain 0 expected one flop
# longer than it is, and the inferred gate in front of most of chain 0 without its
# test enable. Each must fail on its chain, or the check is broken.
scan-shift-planted:
	mkdir -p $(SIM_CHECKS)
	for plant in flop length gate; do \
	  log=$(SIM_CHECKS)/scan_shift_planted_$$plant.log; \
	  if tests/scan_shift/scan_shift.py --level dpc_lane --build $(BUILD) \
	       --out $(SIM_CHECKS)/scan_shift_planted_$$plant --plant $$plant > $$log 2>&1; then \
	    echo "scan-shift: the planted $$plant fault passed, so the check is broken"; exit 1; \
	  fi; \
	  grep -E "^chain [01]: length [0-9]+ mismatch" $$log || { tail -5 $$log; exit 1; }; \
	done

four-state:
	tests/four_state/four_state.py --design design.json --out $(SIM_CHECKS)/four_state

# Reset never asserted, and patch_last forced to X during the register accesses
four-state-planted:
	mkdir -p $(SIM_CHECKS)
	for plant in noreset force; do \
	  log=$(SIM_CHECKS)/four_state_planted_$$plant.log; \
	  if tests/four_state/four_state.py --design design.json \
	       --out $(SIM_CHECKS)/four_state_planted_$$plant --plant $$plant > $$log 2>&1; then \
	    echo "four-state: the planted $$plant fault passed, so the check is broken"; exit 1; \
	  fi; \
	  grep "control output unknown" $$log || { tail -5 $$log; exit 1; }; \
	done

# Each spare cluster's place, cells and bank, on the routed levels
.PHONY: spare-map
spare-map:
	mkdir -p $(BUILD)/checks
	for level in dpc_lane dpc_top; do \
	  MAP_DB=$(BUILD)/$$level/6_final.odb MAP_REPORT=$(BUILD)/checks/spare_map_$$level.tsv \
	    openroad -no_init -exit flow/spare_map.tcl > $(BUILD)/checks/spare_map_$$level.log 2>&1 \
	    || { tail -5 $(BUILD)/checks/spare_map_$$level.log; exit 1; }; \
	  cat $(BUILD)/checks/spare_map_$$level.tsv; \
	done
