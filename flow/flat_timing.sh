#!/bin/bash
# Flat timing of dpc_top: flow/flat_timing.sh BUILD OUT [--planted=lane|spef|reference]
set -u

build=$1
out=$2
planted=${3:-}
modes=${MODES:-func shift}
corners=${CORNERS:-slow fast}
jobs=${NUM_THREADS:-2}
limit=${TIME_LIMIT:-1800}
# Closure margins (specification, Closure margins): setup at slow and hold at
# fast must keep them, in every mode; the other corners must not go negative.
setup_margin=${SETUP_MARGIN:-0.100}
hold_margin=${HOLD_MARGIN:-0.050}
mkdir -p "$out"
[ -n "$modes" ] && [ -n "$corners" ] || { echo "FAIL no mode or corner to time"; exit 1; }

for tool in sta timeout awk; do
  command -v $tool >/dev/null || { echo "FAIL $tool not found"; exit 1; }
done

# Planted inputs
# lane: the top netlist loses the instance u_lane3, which must stop the run on
# the lane count. spef: the top SPEF names a lane pin that does not exist,
# which must stop it on that SPEF line. reference: the port reference handed to
# the flat session is a register inside lane 3, which must stop it there.
if [ -n "$planted" ]; then
  mkdir -p "$out/input/dpc_top"
  ln -sfn "$(realpath "$build/dpc_lane")" "$out/input/dpc_lane"
  ln -sfn "$(realpath "$build/platform")" "$out/input/platform"
  for file in "$build"/dpc_top/6_final.v "$build"/dpc_top/6_final_*.spef; do
    ln -sf "$(realpath "$file")" "$out/input/dpc_top/"
  done
  case $planted in
    --planted=lane)
      rm "$out/input/dpc_top/6_final.v"
      awk '/^ *dpc_lane u_lane3 /{skip = 1} !skip {print} skip && /\);/ {skip = 0}' "$build/dpc_top/6_final.v" \
        > "$out/input/dpc_top/6_final.v"
      if grep -q 'u_lane3 ' "$out/input/dpc_top/6_final.v"; then echo "FAIL the planted netlist still holds u_lane3"; exit 1; fi
      ;;
    --planted=spef)
      for corner in $corners; do
        spef=$build/dpc_top/6_final_$corner.spef
        index=$(awk '$1 == "*NAME_MAP" {inside = 1} inside && $2 == "u_lane3" {print substr($1, 2); exit}' "$spef")
        [ -n "$index" ] || { echo "FAIL u_lane3 is not in the name map of $spef"; exit 1; }
        rm "$out/input/dpc_top/6_final_$corner.spef"
        sed "0,/^\*I \*$index:clk_core /s//*I *$index:clk_core_planted /" "$spef" > "$out/input/dpc_top/6_final_$corner.spef"
        grep -q "^\*I \*$index:clk_core_planted " "$out/input/dpc_top/6_final_$corner.spef" \
          || { echo "FAIL the planted SPEF does not rename u_lane3/clk_core"; exit 1; }
      done
      ;;
    --planted=reference) ;;
    *) echo "FAIL unknown option $planted"; exit 1 ;;
  esac
  build=$out/input
fi

# Sessions
rm -f "$out"/flat_*.rpt "$out"/flat_*.status
started=$(date +%s)
running=0
for mode in $modes; do
  for corner in $corners; do
    (
      # The top on the lane views first, for the register that its port
      # delays count from (see flow/flat_timing.tcl, Port reference).
      reference=$out/reference_${mode}_${corner}
      BUILD=$build MODE=$mode CORNER=$corner LANE_MODEL=1 REPORT=$reference.rpt REFERENCE_OUT=$reference.txt \
        timeout $limit sta -no_init -no_splash -threads 1 -exit flow/flat_timing.tcl \
        > "$reference.log" 2>&1
      status=$?
      if [ $status != 0 ] || grep -q -E '^(FAIL|Error)' "$reference.log"; then
        echo "FAIL reference session ended with $status: $(grep -m1 -E '^(FAIL|Error)' "$reference.log")" \
          > "$out/flat_${mode}_${corner}.log"
        echo 1 > "$out/flat_${mode}_${corner}.status"
        exit
      fi
      if [ "$planted" = --planted=reference ]; then
        # The planted reference is the clock pin of a register inside lane 3.
        register=$(awk '$1 == "sg13g2_sdfrbpq_1" {name = $2; sub(/^\\/, "", name); print name; exit}' "$build/dpc_lane/6_final.v")
        [ -n "$register" ] || { echo "FAIL no lane register to plant" > "$out/flat_${mode}_${corner}.log"; echo 1 > "$out/flat_${mode}_${corner}.status"; exit; }
        grep -q '^clk_core ' "$reference.txt" || { echo "FAIL no clk_core reference to replace" > "$out/flat_${mode}_${corner}.log"; echo 1 > "$out/flat_${mode}_${corner}.status"; exit; }
        sed -i "s|^clk_core .*|clk_core u_lane3/$register/CLK|" "$reference.txt"
      fi
      BUILD=$build MODE=$mode CORNER=$corner PORT_REFERENCE=$reference.txt REPORT=$out/flat_${mode}_${corner}.rpt \
        timeout $limit sta -no_init -no_splash -threads 1 -exit flow/flat_timing.tcl \
        > "$out/flat_${mode}_${corner}.log" 2>&1
      echo $? > "$out/flat_${mode}_${corner}.status"
    ) &
    running=$((running + 1))
    if [ $running -ge $jobs ]; then wait -n; running=$((running - 1)); fi
  done
done
wait
elapsed=$(( $(date +%s) - started ))

# Summary
summary=$out/flat_timing.txt
failed=0
{
  echo "Flat timing of dpc_top with four lanes, $(basename "$(realpath "$build")"), ${elapsed} s"
  echo
  printf '%-6s %-5s %10s %10s %10s %10s\n' mode corner setup_wns setup_tns hold_wns hold_tns
} > "$summary"
for mode in $modes; do
  for corner in $corners; do
    name=flat_${mode}_${corner}
    status=$(cat "$out/$name.status" 2>/dev/null || echo missing)
    if [ "$status" = 124 ]; then
      echo "FAIL $mode $corner: timed out after $limit s" >> "$summary"; failed=1; continue
    fi
    if [ "$status" != 0 ]; then
      echo "FAIL $mode $corner: session ended with $status: $(grep -m1 -E '^(FAIL|Error)' "$out/$name.log")" >> "$summary"
      failed=1; continue
    fi
    if grep -q -E '^Error' "$out/$name.log"; then
      echo "FAIL $mode $corner: $(grep -m1 '^Error' "$out/$name.log")" >> "$summary"; failed=1; continue
    fi
    report=$out/$name.rpt
    missing=""
    for key in setup_wns setup_tns hold_wns hold_tns latency "section worst_setup_path" "section worst_hold_path" end; do
      grep -q "^$key\b" "$report" 2>/dev/null || missing="$missing '$key'"
    done
    for check in setup hold; do
      awk -v name="worst_${check}_path" '$1 == "section" {inside = ($2 == name)} inside && /slack \((MET|VIOLATED)\)/ {found = 1} END {exit !found}' "$report" \
        || missing="$missing 'worst $check path slack'"
    done
    if [ -n "$missing" ]; then
      echo "FAIL $mode $corner: the report lacks$missing" >> "$summary"; failed=1; continue
    fi
    read -r setup_wns setup_tns hold_wns hold_tns < <(awk '
      $1 ~ /^(setup|hold)_(wns|tns)$/ {
        if ($2 !~ /^-?[0-9]+\.[0-9]+$/) { print "unparsed", $0 > "/dev/stderr"; exit 1 }
        value[$1] = $2
      }
      END { print value["setup_wns"], value["setup_tns"], value["hold_wns"], value["hold_tns"] }' "$report")
    if [ -z "$hold_tns" ]; then
      echo "FAIL $mode $corner: unparsed slack lines" >> "$summary"; failed=1; continue
    fi
    printf '%-6s %-5s %10s %10s %10s %10s\n' $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns >> "$summary"
    need_setup=0; need_hold=0
    [ "$corner" = slow ] && need_setup=$setup_margin
    [ "$corner" = fast ] && need_hold=$hold_margin
    for check in setup hold; do
      if [ $check = setup ]; then value=$setup_wns; need=$need_setup; else value=$hold_wns; need=$need_hold; fi
      if awk -v slack=$value -v need=$need 'BEGIN {exit !(slack < need)}'; then
        echo "FAIL $mode $corner: $check slack $value ns is below $need ns" >> "$summary"; failed=1
      fi
    done
  done
done

# Worst paths and clock latency
echo >> "$summary"
for mode in $modes; do
  for corner in $corners; do
    report=$out/flat_${mode}_${corner}.rpt
    [ -f "$report" ] || continue
    for check in setup hold; do
      awk -v name="worst_${check}_path" '
        $1 == "section" {inside = ($2 == name); next}
        inside && /^Startpoint:/ {start = $2}
        inside && /^Endpoint:/ {finish = $2}
        inside && /slack \(/ && (worst == "" || $1 + 0 < worst + 0) {worst = $1; path = start " -> " finish}
        END {if (worst != "") print worst, path}' "$report" \
        | while read -r slack path; do printf '%-6s %-5s %-6s %9s  %s\n' $mode $corner $check $slack "$path"; done >> "$summary"
    done
  done
done
for corner in $corners; do
  report=$out/flat_func_${corner}.rpt
  [ -f "$report" ] || continue
  echo >> "$summary"
  echo "Clock latency at $corner (ns, middle of early and late arrival)" >> "$summary"
  awk '$1 == "latency" {printf "%-8s %-8s %6s %7s %7s %7s\n", $2, $3, $5, $7, $9, $11}' "$report" >> "$summary"
done

if [ $failed = 0 ]; then echo "PASS" >> "$summary"; else echo "FAIL" >> "$summary"; fi
cat "$summary"
exit $failed
