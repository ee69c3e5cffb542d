#!/usr/bin/env python3
"""Print each Liberty pin's limits: cell, pin, max_capacitance, max_transition."""
import re
import sys

HEADER = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]+?)"?\s*;')
KEPT = ("direction", "max_capacitance", "max_transition")


def read(path, rows):
    defaults = {}
    stack = []
    with open(path) as liberty:
        for number, line in enumerate(liberty, 1):
            opens = line.count("{")
            closes = line.count("}")
            header = HEADER.match(line)
            if opens:
                if opens != 1 or not header:
                    raise SystemExit(f"{path}:{number}: unread group line: {line.strip()}")
                stack.append((header.group(1), header.group(2).strip().strip('"'), {}))
            attribute = ATTRIBUTE.match(line)
            if attribute and stack:
                name, value = attribute.groups()
                if stack[-1][0] == "library" and name.startswith("default_max_"):
                    defaults[name[len("default_"):]] = value
                elif stack[-1][0] in ("pin", "bus") and name in KEPT:
                    stack[-1][2][name] = value
            for _ in range(closes):
                if not stack:
                    raise SystemExit(f"{path}:{number}: unbalanced braces")
                kind, name, attributes = stack.pop()
                # Pins of a test_cell model repeat the cell's with other limits
                if kind in ("pin", "bus") and stack and stack[-1][0] in ("cell", "bus"):
                    cells = [entry[1] for entry in stack if entry[0] == "cell"]
                    if not cells:
                        raise SystemExit(f"{path}:{number}: {kind} {name} outside a cell")
                    # A bus can set its limits after its member pins
                    bus = stack[-1][2] if stack[-1][0] == "bus" else {}
                    rows.append((cells[0], name, bus, attributes, defaults))
    if stack:
        raise SystemExit(f"{path}: unbalanced braces at the end")


def main(paths):
    if not paths:
        raise SystemExit("usage: pin_limits.py LIBERTY...")
    rows = []
    for path in paths:
        read(path, rows)
    if not rows:
        raise SystemExit("no Liberty pins read")
    for cell, pin, bus, own, defaults in rows:
        attributes = dict(bus)
        attributes.update(own)
        direction = attributes.get("direction", "input")
        capacitance = attributes.get("max_capacitance")
        if capacitance is None and direction == "output":
            capacitance = defaults.get("max_capacitance")
        transition = attributes.get("max_transition", defaults.get("max_transition"))
        print(cell, pin, capacitance or "-", transition or "-")


if __name__ == "__main__":
    main(sys.argv[1:])
