import sys

import pya

# def with lef abstracts, then the kit's layouts in place of the abstracts
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.map_file = map_file
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
masters = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        masters.append(cell.name)
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)

empty = [cell.name for cell in final.each_cell() if cell.is_empty() and cell.name in masters]
if empty:
    print("cells without layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)

# seal ring
final.read(seal_file)
for cell in final.top_cells():
    if cell.cell_index() != final_top.cell_index():
        final_top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans()))

# The kit's metal fill skips every shape on a no-fill layer, so the monitor
# area gets one on each layer that it must keep empty.
x0, y0, x1, y1 = [float(value) for value in monitor.split()]
area = pya.DBox(x0, y0, x1, y1)
for number in (1, 5, 8, 10, 30, 50, 67):
    final_top.shapes(final.layer(number, 23)).insert(area)

options = pya.SaveLayoutOptions()
options.write_context_info = False
final.write(output, options)
