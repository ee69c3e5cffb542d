#!/bin/sh
# Metal-only ECO of the top on its spare cells, from the base's routed database
# Environment: ECO_CHANGE (eco/NAME.v and eco/NAME.nets), ECO_BASE (the base
# level's build folder), LEVEL, LEVEL_DIR (the ECO's own build folder),
# LANE_DIR, PLATFORM_TCL, NUM_THREADS, and ECO_ROUNDS (repair rounds, 3).
set -e
: "${ECO_CHANGE:?}" "${ECO_BASE:?}" "${LEVEL:?}" "${LEVEL_DIR:?}" "${PLATFORM_TCL:?}"
NUM_THREADS=${NUM_THREADS:-4}
ECO_ROUNDS=${ECO_ROUNDS:-3}
openroad="openroad -no_init -exit -threads $NUM_THREADS"
export ECO_CHANGE ECO_BASE LEVEL LEVEL_DIR LANE_DIR PLATFORM_TCL NUM_THREADS
mkdir -p "$LEVEL_DIR/logs" "$LEVEL_DIR/reports"
# The level's synthesis (the changed RTL's) names the macros for setup.tcl.
[ -f "$LEVEL_DIR/1_synth.v" ] || { echo "eco: $LEVEL_DIR/1_synth.v not found"; exit 1; }

# ABC hangs under a long TMPDIR.
TMPDIR=/tmp yosys -c flow/eco_spare_synth.tcl > "$LEVEL_DIR/logs/eco_synth.log" 2>&1 \
  || { tail -20 "$LEVEL_DIR/logs/eco_synth.log"; exit 1; }
grep -E "cells$|sg13g2_" "$LEVEL_DIR/reports/eco_${ECO_CHANGE}_synth.txt"

ECO_START=${ECO_START:-$ECO_BASE/6_final.odb} $openroad flow/eco_spare.tcl > "$LEVEL_DIR/logs/eco_spare.log" 2>&1 \
  || { tail -20 "$LEVEL_DIR/logs/eco_spare.log"; exit 1; }
cat "$LEVEL_DIR/reports/eco_${ECO_CHANGE}_summary.txt"
result=$LEVEL_DIR/6_1_eco

for round in $(seq 1 "$ECO_ROUNDS"); do
  ECO_ROUND=$round $openroad flow/eco_spare_repair.tcl > "$LEVEL_DIR/logs/eco_spare_repair_$round.log" 2>&1 \
    || { tail -20 "$LEVEL_DIR/logs/eco_spare_repair_$round.log"; exit 1; }
  cat "$LEVEL_DIR/reports/eco_${ECO_CHANGE}_repair_$round.txt"
  result=$LEVEL_DIR/6_2_eco_repair_$round
  grep -q "^repaired 0$" "$LEVEL_DIR/reports/eco_${ECO_CHANGE}_repair_$round.txt" && break
  cat "$LEVEL_DIR/reports/eco_${ECO_CHANGE}_repair_${round}_summary.txt"
done

for suffix in .odb _slow.spef _typ.spef _fast.spef; do
  cp "$result$suffix" "$LEVEL_DIR/6_eco$suffix"
done
echo "eco: $LEVEL_DIR/6_eco.odb from $(basename "$result")"
