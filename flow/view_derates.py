#!/usr/bin/env python3
"""Add each input's derate shift to its constraint values in a timing view.

view_derates.py VIEW SHIFTS: SHIFTS has one line per input, "pin setup hold",
in ns. Setup and recovery values grow by the setup shift, hold and removal
values by the hold shift. Every input in SHIFTS must be found in VIEW.
"""
import re
import sys

SETUP = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")
HOLD = ("hold_rising", "hold_falling", "removal_rising", "removal_falling")
NUMBER = re.compile(r'-?\d+\.\d+(e-?\d+)?')


def main(view_path, shifts_path):
    shifts = {}
    with open(shifts_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                raise SystemExit(f"unread line in {shifts_path}: {line.strip()}")
            shifts[fields[0]] = (float(fields[1]), float(fields[2]))
    with open(view_path) as handle:
        lines = handle.read().split("\n")

    pin = None
    kind = None
    group = None
    seen = set()
    changed = 0
    for index, line in enumerate(lines):
        header = re.match(r'^\s*pin\("([^"]+)"\)\s*\{', line)
        if header:
            pin = header.group(1)
            kind = None
            continue
        timing_type = re.match(r'^\s*timing_type\s*:\s*(\w+)\s*;', line)
        if timing_type:
            kind = timing_type.group(1)
            continue
        opening = re.match(r'^\s*(\w+)\s*\(.*\{\s*$', line)
        if opening:
            group = opening.group(1)
            continue
        if line.strip() == "}":
            group = None
            continue
        if group in ("rise_constraint", "fall_constraint") and pin in shifts and "values" in line or (
                group in ("rise_constraint", "fall_constraint") and pin in shifts and line.strip().startswith('"')):
            if kind in SETUP:
                shift = shifts[pin][0]
            elif kind in HOLD:
                shift = shifts[pin][1]
            else:
                raise SystemExit(f"pin {pin}: constraint of type {kind}")
            lines[index] = NUMBER.sub(lambda match: f"{float(match.group(0)) + shift:.5f}", line)
            seen.add(pin)
            changed += 1
    missing = sorted(set(shifts) - seen)
    if missing:
        raise SystemExit(f"{len(missing)} inputs have no constraint in {view_path}, first {missing[0]}")
    with open(view_path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{changed} constraint lines of {len(seen)} inputs shifted")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: view_derates.py VIEW SHIFTS")
    main(*sys.argv[1:])
