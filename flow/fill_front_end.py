import sys
import time

import pya

start = time.time()
layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


activ_fill = layout.layer(1, 22)
activ_nofill = layout.layer(1, 23)
poly_fill = layout.layer(5, 22)
poly_nofill = layout.layer(5, 23)
edge_seal = layout.layer(39, 0)
bond_pad = layout.layer(41, 0)

# Activ, GatPoly, Cont, nSD, nSD:block, pSD, TRANS, SalBlock, NWell, nBuLay,
# ThickGateOx, PWell:block
front_end = [layout.layer(number, datatype) for number, datatype in (
    (1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (44, 0), (46, 21))]

# fill area inside the seal ring
seal = pya.Region(top.begin_shapes_rec(edge_seal)).merged()
if seal.is_empty():
    sys.exit("no seal ring (39/0) in " + input_file)
area = seal.holes().sized(-um(5))

# keep-out
# Every cell with front-end layers or a bond pad is kept out by its outline.
# The outline holds all of the cell's shapes, so a margin of 1.5 um meets
# the largest filler spacing (AFil.i to PWell:block edges).
def has_shapes(cell, layers):
    return any(not cell.begin_shapes_rec(layer).at_end() for layer in layers)


outline = layout.layer(pya.LayerInfo("fill_outline"))
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if has_shapes(child, front_end + [bond_pad]) and not has_shapes(child, [edge_seal]):
        child.shapes(outline).insert(child.bbox())
iterator = top.begin_shapes_rec(outline)
iterator.max_depth = 1
keepout = pya.Region(iterator)
for layer in front_end:
    keepout.insert(top.shapes(layer))
area -= keepout.sized(um(1.5))
layout.delete_layer(outline)

# 10 um around a bond pad keeps its opening, 2.1 um inside, the recommended
# 11.2 um from Activ (Pad.d1R)
area -= pya.Region(top.begin_shapes_rec(bond_pad)).sized(um(10))
area -= pya.Region(top.begin_shapes_rec(activ_nofill))
area -= pya.Region(top.begin_shapes_rec(poly_nofill))
print(f"fill area {area.area() * dbu * dbu / 1e6:.3f} mm2, {time.time() - start:.0f} s")

# fill tiles
# Each tile holds an Activ square and a GatPoly bar 0.6 um beside it. The two
# never overlap, so the end cap rule GFil.j does not apply, and tiles keep at
# least 1.0 um between their own shapes (AFil.b, GFil.c). Small tiles take
# what the large ones leave, at least 1.0 um away from them.
def fill_tile(name, side, bar):
    tile = layout.create_cell(name)
    tile.shapes(activ_fill).insert(pya.Box(0, 0, um(side), um(side)))
    tile.shapes(poly_fill).insert(pya.Box(um(side + 0.6), 0, um(side + 0.6 + bar), um(side)))
    return tile


large = fill_tile("activ_poly_fill_large", 4.0, 1.8)
small = fill_tile("activ_poly_fill_small", 2.0, 0.8)
scratch = layout.create_cell("fill_scratch")
left = pya.Region()
scratch.fill_region(area, large.cell_index(), large.bbox(), pya.Vector(um(7.0), 0), pya.Vector(0, um(5.0)),
                    pya.Point(0, 0), left, pya.Vector(um(1.0), um(1.0)), None)
scratch.fill_region(left, small.cell_index(), small.bbox(), pya.Vector(um(4.0), 0), pya.Vector(0, um(3.0)),
                    pya.Point(0, 0))

# The fill goes flat into the top cell.
for layer in (activ_fill, poly_fill):
    shapes = pya.Region(scratch.begin_shapes_rec(layer))
    if shapes.is_empty():
        sys.exit("no fill placed")
    top.shapes(layer).insert(shapes)
    print(f"{layout.get_info(layer)}: {shapes.count()} shapes, {shapes.area() * dbu * dbu / 1e6:.3f} mm2")
for cell in (scratch, large, small):
    layout.delete_cell(cell.cell_index())

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_file, options)
print(f"front-end fill done in {time.time() - start:.0f} s")
