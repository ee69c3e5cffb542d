#!/usr/bin/env bash
# Fails if a netlist or database of a level, or the platform copy, names the withdrawn SRAM
#   check_withdrawn.sh DIR...          DIR is a level's build folder or the platform copy
#   check_withdrawn.sh --planted DIR   plants the macro in DIR and expects the check to fail
set -uo pipefail

withdrawn=RM_IHPSG13_1P_1024x64_c2_bm_bist

check() {
  local failed=0 dir files
  for dir in "$@"; do
    if [[ ! -d $dir ]]; then
      echo "check_withdrawn: $dir does not exist" >&2
      failed=1
      continue
    fi
    if [[ -f $dir/platform.tcl ]]; then
      files=$(find "$dir" -type f)
    else
      files=$(find "$dir" -maxdepth 1 -type f \( -name '*.v' -o -name '*.odb' -o -name '*.def' -o -name '*.lef' -o -name '*.lib' -o -name '*.gds' -o -name '*.spef' \))
      if ! grep -q -E '\.(v|odb)$' <<<"$files"; then
        echo "check_withdrawn: $dir holds no netlist and database to search" >&2
        failed=1
        continue
      fi
    fi
    while read -r file; do
      if [[ $file == *$withdrawn* ]] || grep -a -q -F "$withdrawn" "$file"; then
        echo "check_withdrawn: $file names $withdrawn" >&2
        failed=1
      elif [[ $? -gt 1 ]]; then
        echo "check_withdrawn: cannot read $file" >&2
        failed=1
      fi
    done <<<"$files"
    echo "check_withdrawn: searched $(wc -l <<<"$files") files in $dir"
  done
  return $failed
}

if [[ ${1:-} == --planted ]]; then
  dir=${2:?usage: check_withdrawn.sh --planted DIR}
  rm -rf "$dir"
  mkdir -p "$dir"
  printf 'module planted (input clk);\n  %s u_buffer (.A_CLK(clk));\nendmodule\n' "$withdrawn" >"$dir/1_synth.v"
  printf 'planted database\n' >"$dir/3_place.odb"
  if check "$dir"; then
    echo "check_withdrawn: the planted netlist passed, so the check is broken" >&2
    exit 1
  fi
  echo "check_withdrawn: the planted netlist fails as it should"
  exit 0
fi

[[ $# -gt 0 ]] || { echo "usage: check_withdrawn.sh DIR..." >&2; exit 2; }
if check "$@"; then
  echo "check_withdrawn: PASS"
else
  echo "check_withdrawn: FAIL"
  exit 1
fi
