#!/usr/bin/env bash
# Patched copy of the sources for a metal-only change: make eco-copy
set -euo pipefail

patch_file=${1:?usage: eco_copy.sh PATCH DIR [--base-rtl]}
dir=${2:?usage: eco_copy.sh PATCH DIR [--base-rtl]}
base_rtl=${3:-}
src=$dir/src

rm -rf "$src"
mkdir -p "$src/flow"
cp -r rtl tb model design.json "$src/"
cp flow/dpc_top.f flow/dpc_lane.f "$src/flow/"
patch -p1 --forward --no-backup-if-mismatch -r - -d "$src" < "$patch_file"

# The patched bench on the base RTL, which must fail where the change shows
if [[ $base_rtl == --base-rtl ]]; then
  rm -rf "$src/rtl"
  cp -r rtl "$src/"
fi

# Lists that name the copy's files from the project's root
python3 - "$src" "$dir" <<'PYTHON'
import json
import sys

src, dir = sys.argv[1], sys.argv[2]
design = json.load(open(f"{src}/design.json"))
design["files"] = [f"{src}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{src}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{src}/{design['model']}"
with open(f"{dir}/design.json", "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")

for level in ("dpc_top", "dpc_lane"):
    lines = []
    for line in open(f"{src}/flow/{level}.f"):
        line = line.strip()
        lines.append(f"{src}/{line}" if line and not line.startswith("#") else line)
    with open(f"{dir}/{level}.f", "w") as handle:
        handle.write("\n".join(lines) + "\n")
PYTHON
echo "eco copy: $patch_file applied in $src"
