#!/usr/bin/env bash
# Content stamp of a stage's inputs, rewritten only when that content changes
set -euo pipefail

stamp=${1:?usage: stamp.sh STAMP INPUT...}
shift
[[ $# -gt 0 ]] || { echo "stamp: $stamp has no inputs" >&2; exit 1; }

# Under make -n an input that an earlier stage would make can be missing, and
# the stage then reads as changed. In a real run a missing input is an error.
flags=${MAKEFLAGS%% *}
dry_run=0
[[ $flags != -* && $flags == *n* ]] && dry_run=1

content=""
for input in "$@"; do
  if [[ -f $input ]]; then
    content+="$(sha256sum < "$input" | cut -d' ' -f1) $input"$'\n'
  elif [[ $dry_run == 1 ]]; then
    content+="missing $input"$'\n'
  else
    echo "stamp: $input not found for $stamp" >&2
    exit 1
  fi
done

mkdir -p "$(dirname "$stamp")"
if [[ -f $stamp ]] && [[ $(cat "$stamp") == "${content%$'\n'}" ]]; then
  exit 0
fi
printf '%s' "$content" > "$stamp"
echo "stamp: $stamp changed"
