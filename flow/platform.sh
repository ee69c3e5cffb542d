#!/usr/bin/env bash
# Run-time copy of the IHP SG13G2 views, without the withdrawn SRAM
set -euo pipefail

out=${1:?usage: platform.sh OUTPUT_DIR}
platform=$FLOW_HOME/platforms/ihp-sg13g2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
withdrawn=RM_IHPSG13_1P_1024x64_c2_bm_bist
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"

for dir in "$platform" "$kit"; do
  [[ -d $dir ]] || { echo "platform: $dir not found" >&2; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"/{lef,lib,gds,verilog,cdl}

# Standard cells and technology
cp "$platform"/lef/sg13g2_tech.lef "$platform"/lef/sg13g2_stdcell.lef "$out"/lef/
cp "$platform"/gds/sg13g2_stdcell.gds "$out"/gds/
cp "$platform"/cdl/sg13g2_stdcell.cdl "$out"/cdl/
cp "$platform"/setRC.tcl "$out"/
for corner in $corners; do
  cp "$platform"/lib/sg13g2_stdcell_$corner.lib "$out"/lib/
done

# SRAMs from the kit
# The flow platform's copy of the 512x64 Liberty gives DOUT a maximum load of
# 6.4e-14 pF, which stops repair, so every SRAM view is taken from the kit.
for lef in "$kit"/lef/RM_IHPSG13_*.lef; do
  name=$(basename "$lef" .lef)
  cp "$kit"/lef/$name.lef "$out"/lef/
  cp "$kit"/gds/$name.gds "$out"/gds/
  cp "$kit"/verilog/$name.v "$out"/verilog/
  [[ -f $kit/cdl/$name.cdl ]] && cp "$kit"/cdl/$name.cdl "$out"/cdl/
  for corner in $corners; do
    cp "$kit"/lib/${name}_${corner/m40C/m55C}.lib "$out"/lib/
  done
done
cp "$kit"/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v "$out"/verilog/

# Withdrawn macro
rm -f "$out"/*/$withdrawn.* "$out"/lib/${withdrawn}_*.lib
if find "$out" -name "*$withdrawn*" | grep -q .; then
  echo "platform: $withdrawn still present in $out" >&2
  exit 1
fi

# Lists for the flow scripts
{
  echo "set platform_dir [file dirname [file normalize [info script]]]"
  echo "set tech_lef \$platform_dir/lef/sg13g2_tech.lef"
  echo "set cell_lef \$platform_dir/lef/sg13g2_stdcell.lef"
  echo "set macro_lefs [lsort [glob \$platform_dir/lef/RM_*.lef]]"
  echo "set gds_files [lsort [glob \$platform_dir/gds/*.gds]]"
  echo "set macro_models [lsort [glob \$platform_dir/verilog/RM_IHPSG13_?P_*x*.v]]"
  for role in slow typ fast; do
    corner=$(tr ' ' '\n' <<<"$corners" | grep "^$role")
    echo "set libs($role) [concat \$platform_dir/lib/sg13g2_stdcell_$corner.lib [lsort [glob \$platform_dir/lib/RM_*_${role}_*.lib]]]"
  done
} >"$out"/platform.tcl

echo "platform: $(ls "$out"/lef | wc -l) LEF, $(ls "$out"/lib | wc -l) Liberty files in $out"
