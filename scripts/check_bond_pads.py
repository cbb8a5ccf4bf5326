import csv
import sys

import pya

# run by klayout -zz with gds and bonding_list set by -rd

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
passivation = layout.find_layer(9, 0)
if passivation is None:
    sys.exit(f"FAIL: {gds} has no passivation opening (layer 9/0)")

openings = []
for inst in top.each_inst():
    if inst.cell.basic_name() != "bondpad":
        continue
    box = inst.cell.dbbox_per_layer(passivation)
    if box.empty():
        print(f"FAIL: a bond pad at {inst.dbbox().center()} has no opening")
        continue
    openings.append(inst.dcplx_trans * box)

with open(bonding_list) as handle:
    rows = list(csv.DictReader(handle))

failures = 0
if len(openings) != len(rows):
    print(f"FAIL: {len(openings)} bond pad openings in {gds}, {len(rows)} pads in {bonding_list}")
    failures += 1
for row in rows:
    centre = pya.DPoint(float(row["x_um"]), float(row["y_um"]))
    matches = [box for box in openings if box.center().distance(centre) < 0.001]
    if len(matches) != 1:
        print(f"FAIL: {row['pad']} ({row['net']}) has {len(matches)} openings centred at {centre}")
        failures += 1
if failures:
    sys.exit(1)
sizes = sorted({f"{box.width():g} x {box.height():g}" for box in openings})
print(f"bond pads: {len(openings)} openings of {', '.join(sizes)} um, each centred on its bonding list entry")
