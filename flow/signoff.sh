#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks, on the layouts in build/
set -uo pipefail

threads=${NUM_THREADS:-8}
jobs=${SIGNOFF_JOBS:-6}
out=build/signoff
mkdir -p "$out"

# The configurations in signoff/ name the layouts under build/.
[[ ${BUILD:-build} == build ]] || { echo "signoff.sh: BUILD must be build, not ${BUILD}" >&2; exit 2; }
command -v signoff >/dev/null || { echo "signoff.sh: signoff not found" >&2; exit 2; }

declare -A result
order=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  order+=("$name")
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    result[$name]="passed in $((SECONDS - start)) s"
  else
    result[$name]="FAILED after $((SECONDS - start)) s"
  fi
  tail -3 "$out/$name.log"
  echo "=== $name ${result[$name]}"
}

# A sign-off run in the background, collected by collect
declare -A pid started
background() {
  local name=$1
  shift
  order+=("$name")
  started[$name]=$SECONDS
  echo "=== $name (background)"
  "$@" > "$out/$name.log" 2>&1 &
  pid[$name]=$!
}

collect() {
  local name=$1
  if wait "${pid[$name]}"; then
    result[$name]="passed in $((SECONDS - ${started[$name]})) s"
  else
    result[$name]="FAILED after $((SECONDS - ${started[$name]})) s"
  fi
  tail -3 "$out/$name.log"
  echo "=== $name ${result[$name]}"
}

# Lane layout, then its sign-off beside the top's build. Each run records its
# figures in runs/signoff.csv, which is committed with the layouts' records.
step lane-build make --no-print-directory LEVEL=dpc_lane NUM_THREADS="$threads" views
background lane-signoff signoff run signoff/dpc_lane.toml -j "$jobs" --record
background lane-antenna-strict make --no-print-directory antenna-strict-lane
step top-build make --no-print-directory LEVEL=dpc_top NUM_THREADS="$threads" final
collect lane-signoff
collect lane-antenna-strict
background top-signoff signoff run signoff/dpc_top.toml -j "$jobs" --record
# The stricter antenna deck on the top's GDS, lanes and SRAMs inside, takes the
# longest of the own checks.
background top-antenna-strict make --no-print-directory antenna-strict-top

# Own checks, each with its planted fault, beside the top's sign-off
for target in check-withdrawn-all check-withdrawn-planted level-report level-report-planted \
              flat-timing flat-timing-planted scan-shift scan-shift-planted four-state four-state-planted \
              antenna-strict-planted; do
  step "$target" make --no-print-directory NUM_THREADS="$threads" "$target"
done
collect top-signoff
collect top-antenna-strict

# Release bars, on each level whose sign-off passed
for level in lane top; do
  if [[ $(tail -1 "$out/$level-signoff.log") == "SIGNOFF PASS"* ]]; then
    step "$level-release" signoff run signoff/dpc_$level.toml -j "$jobs" --release --out "$out/dpc_${level}_release"
  else
    echo "=== $level-release not run: dpc_$level is not signed off"
  fi
done

echo "=== summary"
failed=0
for name in "${order[@]}"; do
  printf '%-26s %s\n' "$name" "${result[$name]}"
  [[ ${result[$name]} == passed* ]] || failed=$((failed + 1))
done
echo "signoff.sh: $((${#order[@]} - failed)) passed, $failed failed"
[[ $failed -eq 0 ]]
