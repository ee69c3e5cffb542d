#!/usr/bin/env python3
"""Print every net of a SPEF whose resistor network does not join all of its pins."""
import sys


def main(path):
    names = {}
    net = None
    pins = []
    resistors = []
    section = None
    split = []
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
            if line.startswith("*D_NET"):
                net = line.split()[1]
                pins = []
                resistors = []
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                if len(pins) > 1 and not joined(pins, resistors):
                    split.append(names.get(net, net))
                section = None
            elif section == "conn" and line.startswith(("*I", "*P")):
                pins.append(line.split()[1])
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    resistors.append((fields[1], fields[2]))
    if net is None:
        sys.exit(f"split_nets: no D_NET in {path}")
    for name in split:
        print(name.replace("\\", ""))


def joined(pins, resistors):
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second in resistors:
        parent[root(first)] = root(second)
    return len({root(pin) for pin in pins}) == 1


if __name__ == "__main__":
    main(sys.argv[1])
