#!/bin/bash
# Lane model against flat timing at the lane pins: flow/model_compare.sh BUILD OUT
set -u

build=$1
out=$2
mkdir -p "$out"
command -v sta >/dev/null || { echo "FAIL sta not found"; exit 1; }

# Sessions, func mode, slow and fast, on the lane model and then flat, whose
# port delays count from the register chosen on the lane model
status=0
for corner in slow fast; do
  (
    BUILD=$build MODE=func CORNER=$corner LANE_MODEL=1 REPORT=$out/model_$corner.rpt REFERENCE_OUT=$out/reference_$corner.txt \
      PIN_SLACKS=$out/model_$corner.tsv timeout 1800 sta -no_init -no_splash -threads 1 -exit flow/flat_timing.tcl \
      > "$out/model_$corner.log" 2>&1
    BUILD=$build MODE=func CORNER=$corner PORT_REFERENCE=$out/reference_$corner.txt REPORT=$out/flat_$corner.rpt \
      PIN_SLACKS=$out/flat_$corner.tsv timeout 1800 sta -no_init -no_splash -threads 1 -exit flow/flat_timing.tcl \
      > "$out/flat_$corner.log" 2>&1
  ) &
done
wait
for corner in slow fast; do
  for kind in flat model; do
    if grep -q -E '^(FAIL|Error)' "$out/${kind}_$corner.log" || [ ! -s "$out/${kind}_$corner.tsv" ]; then
      echo "FAIL $kind $corner: $(grep -m1 -E '^(FAIL|Error)' "$out/${kind}_$corner.log")"
      status=1
    fi
  done
done
[ $status = 0 ] || exit 1

# Differences, flat less model, on pins timed in both
python3 - "$out" <<'PYTHON'
import csv, sys
out = sys.argv[1]

def load(path):
    with open(path) as handle:
        return {row["pin"]: row for row in csv.DictReader(handle, delimiter="\t")}

lines = []
for corner, check in (("slow", "setup_ns"), ("fast", "hold_ns"), ("slow", "hold_ns"), ("fast", "setup_ns")):
    flat = load(f"{out}/flat_{corner}.tsv")
    model = load(f"{out}/model_{corner}.tsv")
    pairs = []
    for pin, row in flat.items():
        # A clock pin's slack is that of the paths that its clock times, not of
        # a path through the pin, so the lanes' clock pins are left out.
        if pin.endswith("/clk_core"):
            continue
        if pin in model and row[check] != "-" and model[pin][check] != "-":
            pairs.append((float(row[check]) - float(model[pin][check]), pin, float(row[check]), float(model[pin][check])))
    if not pairs:
        sys.exit(f"FAIL no pin timed in both at {corner} {check}")
    worse = min(pairs)
    better = max(pairs)
    lines.append(f"{corner} {check.split('_')[0]}: {len(pairs)} pins, flat worse by up to {-worse[0]:.3f} ns "
                 f"({worse[1]}: flat {worse[2]:.3f}, model {worse[3]:.3f}), better by up to {better[0]:.3f} ns ({better[1]})")
with open(f"{out}/model_compare.txt", "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
PYTHON
