#!/usr/bin/env python3
import sys


def routed_nets(path, names):
    wanted = set(names)
    nets = {}
    name = None
    text = []
    in_nets = False
    with open(path) as def_file:
        for line in def_file:
            fields = line.split()
            if fields[:1] == ["NETS"]:
                in_nets = True
                continue
            if fields[:2] == ["END", "NETS"]:
                break
            if not in_nets:
                continue
            if name is None and fields[:1] == ["-"] and fields[1] in wanted:
                name = fields[1]
                text = []
            if name is not None:
                text.extend(fields)
                if fields and fields[-1] == ";":
                    nets[name] = text
                    name = None
    missing = wanted - set(nets)
    if missing:
        raise ValueError(f"nets not in {path}: {' '.join(sorted(missing))}")
    return nets


def point(tokens, index, last):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise ValueError(f"unexpected point at {' '.join(tokens[index:index + 5])}")
    x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
    y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
    return (x, y), index + 4


# A wire item is one layer, one point, then either more points, a via or
# a rectangle. Widths, extensions, masks and taper rules are not expected
# on the nets listed, so they stop the script.
def wire_items(tokens):
    start = tokens.index("ROUTED") + 1
    end = len(tokens) - 1
    if "+" in tokens[start:end]:
        raise ValueError(f"a second net attribute after the routing: {' '.join(tokens[:3])}")
    items = []
    index = start
    while index < end:
        if tokens[index] == "NEW":
            index += 1
        layer = tokens[index]
        index += 1
        last, index = point(tokens, index, (None, None))
        while index < end and tokens[index] != "NEW":
            if tokens[index] == "(":
                following, index = point(tokens, index, last)
                items.append(("seg", layer, last, following))
                last = following
            elif tokens[index] == "RECT":
                corners = [int(value) for value in tokens[index + 2:index + 6]]
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise ValueError(f"unexpected rectangle at {' '.join(tokens[index:index + 7])}")
                items.append(("rect", layer, last, corners))
                index += 7
            elif index + 1 == end or tokens[index + 1] == "NEW":
                items.append(("via", layer, last, tokens[index]))
                index += 1
            else:
                raise ValueError(f"unexpected token {tokens[index]} after {layer} {last}")
    return items


# Segments of one layer on one track that overlap or touch become one.
def merged_segments(segments):
    tracks = {}
    for layer, first, second in segments:
        if first[1] == second[1] and first[0] != second[0]:
            key = (layer, "x", first[1])
            interval = sorted((first[0], second[0]))
        elif first[0] == second[0]:
            key = (layer, "y", first[0])
            interval = sorted((first[1], second[1]))
        else:
            raise ValueError(f"diagonal segment on {layer} from {first} to {second}")
        tracks.setdefault(key, []).append(interval)
    merged = []
    for (layer, axis, fixed), intervals in sorted(tracks.items()):
        intervals.sort()
        runs = [intervals[0]]
        for low, high in intervals[1:]:
            if low <= runs[-1][1]:
                runs[-1][1] = max(runs[-1][1], high)
            else:
                runs.append([low, high])
        for low, high in runs:
            if axis == "x":
                merged.append((layer, (low, fixed), (high, fixed)))
            else:
                merged.append((layer, (fixed, low), (fixed, high)))
    return merged


def main():
    nets = routed_nets(sys.argv[1], sys.argv[2:])
    for name, tokens in nets.items():
        items = wire_items(tokens)
        segments = [(layer, first, second) for kind, layer, first, second in items if kind == "seg"]
        print(f"net {name}")
        for layer, first, second in merged_segments(segments):
            print(f"seg {layer} {first[0]} {first[1]} {second[0]} {second[1]}")
        for kind, layer, place, detail in items:
            if kind == "via":
                print(f"via {layer} {place[0]} {place[1]} {detail}")
            elif kind == "rect":
                print(f"rect {layer} {place[0]} {place[1]} {' '.join(str(value) for value in detail)}")
        print(f"merge_wires: {name} {len(segments)} segments into {len(merged_segments(segments))}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
