#!/bin/bash
# Utilization, clock insertion and skew of each level: flow/level_report.sh BUILD OUT [--planted]
set -u

build=$1
out=$2
planted=${3:-}
levels=${LEVELS:-dpc_lane dpc_top}
corners="slow fast"
jobs=${NUM_THREADS:-2}
limit=${TIME_LIMIT:-900}
mkdir -p "$out"
[ -n "$levels" ] || { echo "FAIL no level to report"; exit 1; }

for tool in openroad timeout awk; do
  command -v $tool >/dev/null || { echo "FAIL $tool not found"; exit 1; }
done

# Planted input
# The lane's fast SPEF loses the name of its clock port net, so the clock
# tree's root would go without parasitics unless the check stops on it.
if [ "$planted" = --planted ]; then
  mkdir -p "$out/input/dpc_lane"
  ln -sfn "$(realpath "$build/platform")" "$out/input/platform"
  for file in "$build"/dpc_lane/6_final.odb "$build"/dpc_lane/6_final_slow.spef; do
    ln -sf "$(realpath "$file")" "$out/input/dpc_lane/"
  done
  awk '/^\*NAME_MAP/ {inside = 1} /^\*PORTS/ {inside = 0} inside && $2 == "clk_core" && !done {$2 = "clk_core_planted"; done = 1} {print}' \
    "$build/dpc_lane/6_final_fast.spef" > "$out/input/dpc_lane/6_final_fast.spef"
  grep -q '^\*[0-9]* clk_core_planted$' "$out/input/dpc_lane/6_final_fast.spef" \
    || { echo "FAIL the planted SPEF does not rename clk_core"; exit 1; }
  build=$out/input
  levels=dpc_lane
fi

# Sessions
rm -f "$out"/level_*.rpt "$out"/level_*.status
started=$(date +%s)
running=0
for level in $levels; do
  for corner in $corners; do
    (
      BUILD=$build LEVEL=$level CORNER=$corner REPORT=$out/level_${level}_${corner}.rpt \
        timeout $limit openroad -no_init -no_splash -threads 1 -exit flow/level_report.tcl \
        > "$out/level_${level}_${corner}.log" 2>&1
      echo $? > "$out/level_${level}_${corner}.status"
    ) &
    running=$((running + 1))
    if [ $running -ge $jobs ]; then wait -n; running=$((running - 1)); fi
  done
done
wait
elapsed=$(( $(date +%s) - started ))

# One report a level
failed=0
for level in $levels; do
  summary=$out/level_$level.txt
  echo "$level in $(basename "$(realpath "$build")"), ${elapsed} s" > "$summary"
  whole=1
  for corner in $corners; do
    name=level_${level}_${corner}
    status=$(cat "$out/$name.status" 2>/dev/null || echo missing)
    report=$out/$name.rpt
    if [ "$status" = 124 ]; then
      echo "FAIL $corner: timed out after $limit s" >> "$summary"; whole=0; continue
    fi
    if [ "$status" != 0 ]; then
      echo "FAIL $corner: session ended with $status: $(grep -m1 -E '^(FAIL|Error)' "$out/$name.log")" >> "$summary"
      whole=0; continue
    fi
    if grep -q '^Error' "$out/$name.log"; then
      echo "FAIL $corner: $(grep -m1 '^Error' "$out/$name.log")" >> "$summary"; whole=0; continue
    fi
    missing=""
    for key in core_utilization_pct band_utilization_pct "insertion clk_core registers" end; do
      grep -q -E "^$key( |\$)" "$report" 2>/dev/null || missing="$missing '$key'"
    done
    if awk '
      /^(level|corner|logic_cells|earliest|latest|end)( |$)/ {next}
      /^(core|band)_[a-z_]+(_pct|_um2|_um) / {for (i = 2; i <= NF; i++) if ($i !~ /^-?[0-9]+(\.[0-9]+)?$/) bad = 1; next}
      /^insertion / {if (NF != 13 || $5 !~ /^[0-9]+$/) bad = 1; for (i = 7; i <= 13; i += 2) if ($i !~ /^-?[0-9]+\.[0-9]+$/) bad = 1; next}
      {bad = 1}
      END {exit !bad}' "$report"; then
      missing="$missing (unparsed lines)"
    fi
    if [ -n "$missing" ]; then
      echo "FAIL $corner: the report lacks$missing" >> "$summary"; whole=0
    fi
  done
  if [ $whole = 1 ]; then
    slow=$out/level_${level}_slow.rpt
    fast=$out/level_${level}_fast.rpt
    {
      echo
      echo "Utilization, standard-cell area over the area left beside the macros"
      echo
      if [ $level = dpc_top ]; then
        echo "The band is the top's own column, east of the lanes."
      else
        echo "The band is the datapath, east of the buffer strips."
      fi
      echo "Fill is left out. Taps, decaps and antenna diodes count only under with_phys."
      echo
      printf '%-5s %-36s %10s %10s %10s %8s %8s\n' region box_um area_um2 macro_um2 cells_um2 util_pct with_phys
      for region in core band; do
        awk -v region=$region '
          $1 == region "_box_um" {box = sprintf("%.1f %.1f %.1f %.1f", $2, $3, $4, $5)}
          $1 == region "_area_um2" {area = $2}
          $1 == region "_macro_um2" {macro = $2}
          $1 == region "_logic_um2" {logic = $2}
          $1 == region "_utilization_pct" {util = $2}
          $1 == region "_utilization_all_pct" {all = $2}
          END {printf "%-5s %-36s %10s %10s %10s %8s %8s\n", region, box, area, macro, logic, util, all}' "$slow"
      done
      echo
      echo "Clock insertion delay (ns, middle of early and late arrival)"
      echo
      printf '%-8s %-10s %-6s %6s %7s %7s %7s %7s\n' clock group corner count min mean max skew
      for report in "$slow" "$fast"; do
        corner=$(awk '$1 == "corner" {print $2}' "$report")
        awk -v corner=$corner '$1 == "insertion" {printf "%-8s %-10s %-6s %6s %7s %7s %7s %7s\n", $2, $3, corner, $5, $7, $9, $11, $13}' "$report"
      done
      echo
      for report in "$slow" "$fast"; do
        corner=$(awk '$1 == "corner" {print $2}' "$report")
        awk -v corner=$corner '$1 == "earliest" || $1 == "latest" {printf "%-6s %-8s %-8s %-10s %s\n", corner, $1, $2, $3, $4}' "$report"
      done
      echo
      echo PASS
    } >> "$summary"
  else
    failed=1
    echo FAIL >> "$summary"
  fi
  cat "$summary"
done
exit $failed
