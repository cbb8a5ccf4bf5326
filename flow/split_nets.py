#!/usr/bin/env python3
import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent.setdefault(parent[node], parent[node])
        node = parent[node]
    return node


def split_nets(path):
    names = {}
    split = []
    nets = 0
    section = None
    net = None
    pins = []
    parent = {}
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if section == "names" and key.startswith("*") and key[1:].isdigit() and len(fields) == 2:
                names[key] = fields[1]
                continue
            if key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                section = "net"
                net = names.get(fields[1], fields[1])
                pins = []
                parent = {}
                nets += 1
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                roots = {find(parent, pin) for pin in pins}
                if len(roots) > 1:
                    split.append(net)
                section = None
            elif section == "*CONN" and key in ("*I", "*P"):
                pins.append(fields[1])
            elif section == "*RES" and len(fields) == 4:
                first = find(parent, fields[1])
                second = find(parent, fields[2])
                parent[first] = second
            elif section == "names":
                section = None
    return nets, split


# A file without a single net is a failed extraction, never a clean one.
def main():
    nets, split = split_nets(sys.argv[1])
    if nets == 0:
        print(f"split_nets: no net in {sys.argv[1]}", file=sys.stderr)
        return 1
    for net in split:
        print(net)
    print(f"split_nets: {len(split)} of {nets} nets split", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
