#!/usr/bin/env bash
# Cells, flops and area by unit at both levels
set -euo pipefail

out=${1:?usage: unit_table.sh OUTPUT_DIR}
# ABC hangs under a long TMPDIR.
export TMPDIR=/tmp

flow/platform.sh "$out/platform"

for level in dpc_lane dpc_top; do
  mkdir -p "$out/$level"
  LEVEL=$level LEVEL_DIR=$out/$level PLATFORM_TCL=$out/platform/platform.tcl FILELIST=flow/$level.f \
    yosys -c flow/unit_table.tcl > "$out/$level/unit_table.log" 2>&1 \
    || { tail -20 "$out/$level/unit_table.log"; exit 1; }
  echo "$level, synthesized with its units kept apart"
  echo
  cat "$out/$level/unit_table.txt"
  echo
done
