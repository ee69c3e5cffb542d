#!/bin/bash
# Stdcell Liberty 0.1.3 against 0.1.4: flow/liberty_revision.sh BUILD OUT
set -u

build=${1:?usage: liberty_revision.sh BUILD OUT}
out=${2:?usage: liberty_revision.sh BUILD OUT}
here=$(dirname "$(realpath "$0")")
jobs=${NUM_THREADS:-2}
limit=${TIME_LIMIT:-1800}
levels="dpc_lane dpc_top"
revisions="0.1.3 0.1.4"
corners="slow fast"
mkdir -p "$out"

for tool in sta timeout awk; do
  command -v $tool >/dev/null || { echo "FAIL $tool not found"; exit 1; }
done
[ -n "${PDK_ROOT:-}" ] || { echo "FAIL PDK_ROOT is not set"; exit 1; }
[ -r "$here/liberty_revision.tcl" ] || { echo "FAIL missing $here/liberty_revision.tcl"; exit 1; }

# Sessions
# The lane's session on 0.1.4 at slow times the worst path of its session on
# 0.1.3, so the two run one after the other as one job.
session() {
  local level=$1 revision=$2 corner=$3
  shift 3
  local name=${level}_${revision}_${corner}
  env "$@" BUILD="$build" LEVEL=$level REVISION=$revision CORNER=$corner REPORT="$out/$name.rpt" \
    timeout "$limit" sta -no_init -no_splash -threads 1 -exit "$here/liberty_revision.tcl" > "$out/$name.log" 2>&1
  echo $? > "$out/$name.status"
}

rm -f "$out"/dpc_*.rpt "$out"/dpc_*.status "$out"/dpc_*.log "$out"/lane_path.txt "$out"/liberty_revision.txt
started=$(date +%s)
running=0
start_job() {
  "$@" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then wait -n; running=$((running - 1)); fi
}
lane_path() {
  session dpc_lane 0.1.3 slow PATH_OUT="$out/lane_path.txt"
  if [ "$(cat "$out/dpc_lane_0.1.3_slow.status")" = 0 ]; then
    session dpc_lane 0.1.4 slow PATH_IN="$out/lane_path.txt"
  else
    echo "FAIL the lane's session on 0.1.3 at slow ended first" > "$out/dpc_lane_0.1.4_slow.log"
    echo 1 > "$out/dpc_lane_0.1.4_slow.status"
  fi
}
start_job lane_path
for level in $levels; do
  for revision in $revisions; do
    for corner in $corners; do
      [ $level = dpc_lane ] && [ $corner = slow ] && continue
      start_job session $level $revision $corner
    done
  done
done
wait
elapsed=$(( $(date +%s) - started ))

# Figures
summary=$out/liberty_revision.txt
failed=0
value() {
  awk -v key="$2" '$1 == key {sub(/^[^ ]+ /, ""); print; exit}' "$1"
}
{
  echo "Stdcell Liberty revisions on $(basename "$(realpath "$build")"), func mode, ${elapsed} s"
  echo
} > "$summary"
declare -A figure
for level in $levels; do
  for revision in $revisions; do
    for corner in $corners; do
      name=${level}_${revision}_${corner}
      status=$(cat "$out/$name.status" 2>/dev/null || echo missing)
      if [ "$status" = 124 ]; then
        echo "FAIL $name: timed out after $limit s" >> "$summary"; failed=1; continue
      fi
      if [ "$status" != 0 ] || grep -q -E '^(FAIL|Error|Warning)' "$out/$name.log"; then
        message=$(grep -m1 -E '^(FAIL|Error|Warning)' "$out/$name.log")
        [ -n "$message" ] || message="no message, last line: $(tail -n 1 "$out/$name.log")"
        echo "FAIL $name: session ended with $status: $message" >> "$summary"
        failed=1; continue
      fi
      report=$out/$name.rpt
      grep -q '^end$' "$report" 2>/dev/null || { echo "FAIL $name: the report is incomplete" >> "$summary"; failed=1; continue; }
      for key in setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing; do
        number=$(value "$report" $key)
        if ! [[ $number =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
          echo "FAIL $name: no figure $key" >> "$summary"; failed=1; continue
        fi
        figure[$name,$key]=$number
      done
      for key in setup_endpoint hold_endpoint setup_check liberty_revision_line; do
        text=$(value "$report" $key)
        [ -n "$text" ] || { echo "FAIL $name: no $key" >> "$summary"; failed=1; continue; }
        figure[$name,$key]=$text
      done
    done
  done
done

# Setup at slow, hold at fast
{
  echo "Liberty read by each session"
  for level in $levels; do
    for revision in $revisions; do
      for corner in $corners; do
        printf '%-8s %-5s %-4s %s\n' $level $revision $corner "${figure[${level}_${revision}_${corner},liberty_revision_line]:-missing}"
      done
    done
  done
  echo
  printf '%-8s %-8s %10s %10s %8s %10s %8s\n' level revision setup_wns setup_tns failing hold_wns failing
  for level in $levels; do
    for revision in $revisions; do
      printf '%-8s %-8s %10s %10s %8s %10s %8s\n' $level $revision \
        "${figure[${level}_${revision}_slow,setup_wns]:-missing}" "${figure[${level}_${revision}_slow,setup_tns]:-missing}" \
        "${figure[${level}_${revision}_slow,setup_failing]:-missing}" "${figure[${level}_${revision}_fast,hold_wns]:-missing}" \
        "${figure[${level}_${revision}_fast,hold_failing]:-missing}"
    done
  done
  echo
  echo "Worst endpoints (setup at slow, hold at fast)"
  for level in $levels; do
    for revision in $revisions; do
      printf '%-8s %-5s setup %-8s %s\n' $level $revision "${figure[${level}_${revision}_slow,setup_check]:-missing}" \
        "${figure[${level}_${revision}_slow,setup_endpoint]:-missing}"
      printf '%-8s %-5s hold  %-8s %s\n' $level $revision "" "${figure[${level}_${revision}_fast,hold_endpoint]:-missing}"
    done
  done
} >> "$summary"

# Cells on the worst lane path
# A delay is the timer's at slow with the late derate, from the cell's input on
# the path to its output, and the load is the output net's wire and pins.
old=$out/dpc_lane_0.1.3_slow.rpt
new=$out/dpc_lane_0.1.4_slow.rpt
{
  echo
  echo "Cells on the lane's worst setup path at slow (0.1.3), ns and pF"
  if [ -f "$old" ] && [ -f "$new" ] && grep -q '^end$' "$old" && grep -q '^end$' "$new"; then
    if ! awk '
      FNR == 1 {file++}
      $1 == "arc" && file == 1 {count++; key[count] = $2 " " $4 " " $5; cell[count] = $3; delay[count] = $6; load[count] = $7}
      $1 == "arc" && file == 2 {new_delay[$2 " " $4 " " $5] = $6; new_load[$2 " " $4 " " $5] = $7; new_count++}
      $1 == "path_slack" {slack[file] = $2}
      END {
        if (count == 0 || count != new_count || !(1 in slack) || !(2 in slack)) {
          print "FAIL the two sessions list " count " and " new_count " cells on the path"; exit 1
        }
        printf "%-73s %-24s %s\n", "", "delay", "load"
        printf "%-44s %-18s %-9s %8s %8s %7s %8s %8s\n", "instance", "cell", "arc", "0.1.3", "0.1.4", "change", "0.1.3", "0.1.4"
        for (i = 1; i <= count; i++) {
          if (!(key[i] in new_delay)) { print "FAIL no 0.1.4 delay for " key[i]; exit 1 }
          split(key[i], part, " ")
          printf "%-44s %-18s %-9s %8.4f %8.4f %+6.1f%% %8.4f %8.4f\n", part[1], cell[i], part[2] "-" part[3], delay[i], new_delay[key[i]],
            100 * (new_delay[key[i]] / delay[i] - 1), load[i], new_load[key[i]]
          old_total += delay[i]; new_total += new_delay[key[i]]
        }
        printf "%-73s %8.4f %8.4f %+6.1f%%\n", "cells, sum", old_total, new_total, 100 * (new_total / old_total - 1)
        printf "%-73s %8.4f %8.4f\n", "path slack", slack[1], slack[2]
      }' "$old" "$new"; then
      failed=1
    fi
  else
    echo "FAIL no path comparison: a lane session at slow did not finish"; failed=1
  fi
} >> "$summary"

if [ $failed = 0 ]; then echo "All figures read." >> "$summary"; else echo "FAIL" >> "$summary"; fi
cat "$summary"
exit $failed
