#!/usr/bin/env bash
# Antenna check of a GDS, gates and metal inside macros included, by the kit's
# antenna deck made stricter: a diode or driver protects a gate only from the
# first metal on which it is joined to it, where the kit's deck counts it once it
# is joined on any layer. The stricter copy is written into the output folder at
# run time from the kit's own deck.
#
#   flow/antenna_strict.sh GDS TOPCELL OUTDIR [THREADS]
#
# Writes OUTDIR/antenna_strict.txt (every gate over a rule's limit, with its
# rule, location and ratio where the report gives one) and exits 1 when a gate
# fails or when any step can't be done: a missing deck, a substitution that
# didn't take, a KLayout error, a missing or unread report. A metal ratio up to
# 220 against the limit of 200 is listed as standing and fails nothing.
set -euo pipefail

gds=${1:?usage: antenna_strict.sh GDS TOPCELL OUTDIR [THREADS]}
top=${2:?usage: antenna_strict.sh GDS TOPCELL OUTDIR [THREADS]}
out=${3:?usage: antenna_strict.sh GDS TOPCELL OUTDIR [THREADS]}
threads=${4:-4}
python=${PYTHON_EXE:-python3}

fail() { echo "antenna strict: $*" >&2; exit 1; }

[[ -f $gds ]] || fail "$gds not found"
# KLayout takes a relative report path from the input's folder.
gds=$(realpath "$gds")
mkdir -p "$out"
out=$(realpath "$out")
decks=${PDK_ROOT:?PDK_ROOT not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[[ -f $decks/antenna.drc ]] || fail "$decks/antenna.drc not found"
command -v klayout > /dev/null || fail "klayout not found"
mkdir -p "$out"
rm -f "$out/antenna.lyrdb" "$out/antenna_strict.txt" "$out/klayout.log"

# The stricter deck: the net-wide diode flag is cleared, and each layer's ratio
# counts as zero where a diode is joined to the gate up to that layer.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
grep -q "put('has_diode', 0)" "$out/strict.drc" || fail "deck: the net-wide diode flag was not cleared"
grep -q '{ "d" => diode, var => ' "$out/strict.drc" || fail "deck: the diode was not joined to each layer's ratio"
grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$out/strict.drc" || fail "deck: the layer ratio was not made conditional"
grep -q "script_dir = '$decks'" "$out/strict.drc" || fail "deck: the rule folder was not set"

status=0
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" -rd log="$out/deck.log" > "$out/klayout.log" 2>&1 || status=$?
[[ $status -eq 0 ]] || { tail -20 "$out/klayout.log" >&2; fail "KLayout exited with $status"; }
grep -qi "error" "$out/klayout.log" && { grep -i "error" "$out/klayout.log" | head -5 >&2; fail "KLayout reported an error"; }
[[ -s $out/antenna.lyrdb ]] || fail "no report written"

"$python" - "$out/antenna.lyrdb" "$out/antenna_strict.txt" "$gds" "$top" <<'EOF'
import sys
import xml.etree.ElementTree as ET

report, summary, gds, top = sys.argv[1:5]
try:
    root = ET.parse(report).getroot()
except ET.ParseError as error:
    sys.exit(f"antenna strict: report unreadable: {error}")
categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    sys.exit("antenna strict: report has no categories or items section")


def names(element, prefix=""):
    for category in element.findall("category"):
        name = prefix + category.findtext("name", "")
        yield name
        sub = category.find("categories")
        if sub is not None:
            yield from names(sub, name + ".")


rules = list(names(categories))
if not any(rule.startswith("Ant.b_") for rule in rules):
    sys.exit("antenna strict: report lists no Ant.b rule, so the deck did not run to its end")

# The cumulative ratio that each rule judges, by the deck's property names
LAYERS = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
          "TopMetal1": "tm1", "TopMetal2": "tm2"}
VIAS = {"Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}
ORDER = list(LAYERS) + list(VIAS)


def ratio_key(rule):
    kind, _, layer = rule.partition("_")
    if kind in ("Ant.b", "Ant.e") and layer in LAYERS:
        return "m1_ratio" if layer == "Metal1" else f"sum_m1_{LAYERS[layer]}"
    if kind in ("Ant.d", "Ant.f") and layer in VIAS:
        return "sum_v1" if layer == "Via1" else f"sum_v1_{VIAS[layer]}"
    return None


gates = {}
for item in items.findall("item"):
    rule = item.findtext("category", "").strip("'")
    cell = item.findtext("cell", "")
    polygon = ""
    properties = {}
    for value in item.iter("value"):
        text = (value.text or "").strip()
        if text.startswith("polygon:") or text.startswith("box:"):
            polygon = text
        elif text.startswith("[#"):
            name, _, number = text[2:].partition("]")
            try:
                properties[name] = float(number.split(":")[-1])
            except ValueError:
                sys.exit(f"antenna strict: unread value in {rule}: {text}")
    key = ratio_key(rule)
    if key is not None and key not in properties:
        sys.exit(f"antenna strict: {rule} item without its ratio {key}")
    ratio = properties.get(key) if key else None
    gates.setdefault((cell, polygon), []).append((rule, ratio))


def first(entries):
    # The lowest layer at which the gate breaks a rule, and its worst ratio
    def order(entry):
        layer = entry[0].partition("_")[2]
        return ORDER.index(layer) if layer in ORDER else -1
    entries = sorted(entries, key=order)
    worst = max((ratio for _, ratio in entries if ratio is not None), default=None)
    return entries[0], worst


# A metal ratio (Ant.b) up to 220 against the limit of 200 may stand ('signoff
# help closing', ihp-sg13g2): such a gate is listed as standing, with its figure,
# and fails nothing. Any other item fails.
ALLOWANCE = 220.0
count = sum(len(entries) for entries in gates.values())
failing = []
standing = []
for (cell, polygon), entries in sorted(gates.items()):
    (rule, ratio), worst = first(entries)
    figure = f"{ratio:.1f}" if ratio is not None else "-"
    peak = f"{worst:.1f}" if worst is not None else "-"
    line = f"  {rule} ratio {figure} (worst {peak}, {len(entries)} rules) in {cell} at {polygon}"
    within = all(kind.startswith("Ant.b_") and value is not None and value <= ALLOWANCE for kind, value in entries)
    (standing if within else failing).append(line)
with open(summary, "w") as handle:
    handle.write(f"gds {gds}\ntop {top}\nrules {len(rules)}\nitems {count}\ngates {len(gates)}\n")
    handle.write(f"failing {len(failing)}\n")
    handle.write("".join(line + "\n" for line in failing))
    handle.write(f"standing {len(standing)} (Ant.b ratio over its limit, at most {ALLOWANCE:.0f})\n")
    handle.write("".join(line + "\n" for line in standing))
    handle.write(f"verdict {'FAIL' if failing else 'PASS'}\n")
print(f"antenna strict: {len(rules)} rules, {count} items on {len(gates)} gates over their limits in {top}: "
      f"{len(failing)} failing, {len(standing)} standing (metal ratio at most {ALLOWANCE:.0f})")
for line in (failing + standing)[:20]:
    print(line)
sys.exit(1 if failing else 0)
EOF
