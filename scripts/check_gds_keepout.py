#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

# GDS layer numbers of the kit that the monitor area keeps empty
KEEPOUT_LAYERS = {
    "Activ": 1,
    "GatPoly": 5,
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
}
# datatype 23 is the no-fill marker, which is drawn over the area on purpose
NOFILL_DATATYPE = 23


def core_box(def_path):
    units = None
    rows = []
    with open(def_path) as stream:
        for line in stream:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            found = re.match(r"\s*ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
            if found:
                rows.append([int(value) for value in found.groups()])
    if units is None or not rows:
        sys.exit(f"FAIL {def_path} has no units or no rows")
    heights = sorted({y for _, y, _, _, _, _ in rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    left = min(x for x, _, _, _, _, _ in rows)
    right = max(x + count * step for x, _, count, _, step, _ in rows)
    bottom = heights[0]
    top = heights[-1] + row_height
    return [value / units for value in (left, bottom, right, top)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("--side", type=float, default=300.0)
    args = parser.parse_args()

    left, bottom, right, top = core_box(args.def_file)
    monitor = db.DBox(right - args.side, top - args.side, right, top)
    print(f"monitor area {monitor}")

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL {args.gds} has {len(tops)} top cells")
    top_cell = tops[0]
    area = monitor.to_itype(layout.dbu)
    window = db.Region(area)

    failed = 0
    for name, number in KEEPOUT_LAYERS.items():
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer != number or info.datatype == NOFILL_DATATYPE:
                continue
            shapes = db.Region(layout.begin_shapes_touching(top_cell, index, area))
            inside = shapes & window
            if inside.is_empty():
                continue
            failed += 1
            first = inside.bbox().to_dtype(layout.dbu)
            print(f"FAIL {name} ({info.layer}/{info.datatype}): {inside.count()} shapes in the monitor area, first within {first}")
    if failed:
        return 1
    print(f"PASS no shape on {', '.join(KEEPOUT_LAYERS)} in the monitor area")
    return 0


if __name__ == "__main__":
    sys.exit(main())
