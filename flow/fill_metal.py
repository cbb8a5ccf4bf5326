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


boundary = layout.layer(189, 4)
edge_seal = layout.layer(39, 0)
children = [layout.cell(index) for index in top.each_child_cell()]


def outlines(cells, layer):
    marker = layout.layer(pya.LayerInfo("fill_outline"))
    for cell in cells:
        cell.shapes(marker).insert(cell.bbox_per_layer(layer))
    iterator = top.begin_shapes_rec(marker)
    iterator.max_depth = 1
    region = pya.Region(iterator).merged()
    layout.delete_layer(marker)
    return region


# Tiles fill in turn what the ones before leave, 0.5 um away from them. A
# tile row without an origin is aligned in each polygon of the area. With
# cut, the rest of the area that is 1 um wide or more is cut into pieces of
# at most 4.5 um (MnFil.a2). Two polygons of the area that nearly touch can
# bring fill closer than the filler space (MnFil.b), and a cut can leave a
# piece narrower than the filler width (MnFil.a1); such shapes are dropped.
def place(area, layer, tiles, cut=False):
    scratch = layout.create_cell("fill_scratch")
    cells = [scratch]
    for width, height, pitch_x, pitch_y, origin in tiles:
        tile = layout.create_cell("metal_fill")
        tile.shapes(layer).insert(pya.Box(0, 0, um(width), um(height)))
        cells.append(tile)
        left = pya.Region()
        scratch.fill_region(area, tile.cell_index(), tile.bbox(), pya.Vector(um(pitch_x), 0), pya.Vector(0, um(pitch_y)),
                            origin, left, pya.Vector(um(0.5), um(0.5)), None)
        area = left
    shapes = pya.Region(scratch.begin_shapes_rec(layer))
    if cut:
        box = area.bbox()
        grid = pya.Region()
        for x in range(box.left // um(5.0), box.right // um(5.0) + 1):
            for y in range(box.bottom // um(5.0), box.top // um(5.0) + 1):
                grid.insert(pya.Box(x * um(5.0), y * um(5.0), x * um(5.0) + um(4.5), y * um(5.0) + um(4.5)))
        wide = area.sized(-um(0.5)).sized(um(0.5))
        shapes += (wide & grid).sized(-um(0.5)).sized(um(0.5)).rectilinear()
    shapes -= shapes.interacting(shapes.space_check(um(0.42)).polygons(1))
    shapes -= shapes.interacting(shapes.width_check(um(1.0)).polygons(1))
    if shapes.is_empty():
        sys.exit(f"no fill placed on {layout.get_info(layer)}")
    top.shapes(layer).insert(shapes)
    print(f"{layout.get_info(layer)}: {shapes.count()} shapes, {shapes.area() * dbu * dbu / 1e6:.3f} mm2, "
          f"{time.time() - start:.0f} s")
    for cell in cells:
        layout.delete_cell(cell.cell_index())


# Metal1 over the row filler cells
# A filler cell has Metal1 only in its rails, which overhang the row edges by
# 0.22 um. A band from 0.64 to 3.14 um in the row, and 0.42 um in from the
# next cell, keeps the Metal1:filler space to Metal1 (M1Fil.c).
metal1 = layout.layer(8, 0)
fillers = [cell for cell in children if cell.name.startswith("sg13g2_fill_")]
if not fillers:
    sys.exit("no row filler cells in " + input_file)
area = outlines(fillers, boundary).sized(0, -um(0.64)).merged().sized(-um(0.42), 0)
iterator = top.begin_shapes_rec(metal1)
iterator.unselect_cells([cell.cell_index() for cell in children if not cell.name.startswith("VIA_")])
area -= pya.Region(iterator).sized(um(0.42))
area -= pya.Region(top.begin_shapes_rec(layout.layer(8, 23)))
place(area, layout.layer(8, 22), [(2.0, 2.0, 2.6, 2.6, None)])

# Metal2 to Metal5 inside the seal ring
# Wires and vias keep out by their shapes, every cell by its outline, all at
# the Metal:filler space (MFil.c).
seal = pya.Region(top.begin_shapes_rec(edge_seal)).merged()
if seal.is_empty():
    sys.exit("no seal ring (39/0) in " + input_file)
inside = seal.holes().sized(-um(5))
cells = [cell for cell in children if not cell.name.startswith("VIA_") and cell.begin_shapes_rec(edge_seal).at_end()]
squares = [(2.0, 2.0, 2.6, 2.6, pya.Point(0, 0)), (1.0, 1.0, 1.5, 1.5, None)]
for number in (10, 30, 50, 67):
    layer = layout.layer(number, 0)
    iterator = top.begin_shapes_rec(layer)
    iterator.unselect_cells([cell.cell_index() for cell in cells])
    keepout = pya.Region(iterator)
    keepout += outlines([cell for cell in cells if not cell.begin_shapes_rec(layer).at_end()], layer)
    area = inside - keepout.sized(um(0.42)) - pya.Region(top.begin_shapes_rec(layout.layer(number, 23)))
    # Metal2 carries few wires but many pin vias over the core, and its
    # gaps there take cut pieces, where the squares kept it below 25%
    # (M2Fil.h). Metal3 takes them too: the squares left one 800 um window
    # beside the monitor corner below 25% in run r10 (M3Fil.h).
    if number == 10:
        place(area, layout.layer(number, 22), squares[:1], cut=True)
    elif number == 30:
        place(area, layout.layer(number, 22), squares, cut=True)
    else:
        place(area, layout.layer(number, 22), squares)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_file, options)
print(f"metal fill done in {time.time() - start:.0f} s")
