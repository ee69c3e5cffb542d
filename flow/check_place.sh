#!/usr/bin/env bash
# Placed level against its constraints in every mode, its macros and its supplies
#   check_place.sh LEVEL_DIR LOG_DIR
set -uo pipefail

level_dir=${1:?usage: check_place.sh LEVEL_DIR LOG_DIR}
log_dir=${2:?usage: check_place.sh LEVEL_DIR LOG_DIR}
mkdir -p "$log_dir"
failed=0

for mode in func shift; do
  log=$log_dir/check_place_$mode.log
  MODE=$mode openroad -no_init -exit -threads "${NUM_THREADS:-4}" flow/check_place.tcl >"$log" 2>&1
  status=$?
  if [[ $status -ne 0 ]] || ! grep -q "^check_place: PASS" "$log"; then
    echo "check_place: $mode failed (exit $status), see $log"
    grep -E "^FAIL|ERROR" "$log" | head -20
    failed=1
  fi
  if grep -E "unconstrained endpoints|not found\.|STA-0366|STA-0367|STA-0368" "$log" | head -20 | grep .; then
    echo "check_place: $mode constraints name missing objects or leave endpoints unconstrained"
    failed=1
  fi
done

if [[ $failed -ne 0 ]]; then
  echo "check_place: FAIL"
  exit 1
fi
echo "check_place: PASS"
