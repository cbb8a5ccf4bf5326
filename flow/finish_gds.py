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

# bond pads
# Every pad cell has its pad pin on a strip at x = 5 to 75 um along its outer
# edge (y = 0). The kit's 70 um bond pad sits 7 um outside that edge, joined
# to the pin by exit metal on each of its layers, so that the pad keeps the
# recommended exit length (Pad.fR) and its opening stays 11.2 um from the
# pad cell's Activ (Pad.d1R).
final.technology_name = "sg13g2"
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    sys.exit("kit library SG13_dev not found, check KLAYOUT_PATH")
bond_pad = library.layout().pcell_declaration("bondpad")
bond_pad_cell = final.add_pcell_variant(library, bond_pad.id(), {"diameter": "70u", "shape": "square"})
bond_pad_offset = pya.DCplxTrans(pya.DVector(40, -42))
exit_metal = pya.DBox(5, -7, 75, 0)
exit_layers = [final.layer(number, 0) for number in (30, 50, 67, 126, 134)]
pads = []
for cell in final.each_cell():
    if cell.name.startswith("sg13g2_IOPad"):
        pads += [parent.child_inst().dcplx_trans for parent in cell.each_parent_inst()]
for pad in pads:
    final_top.insert(pya.DCellInstArray(bond_pad_cell, pad * bond_pad_offset))
    for layer in exit_layers:
        final_top.shapes(layer).insert(pad * exit_metal)
print(f"bond pads: {len(pads)}")

# Every fill step skips the shapes on a no-fill layer, so the monitor area
# gets one on each layer that it must keep empty.
x0, y0, x1, y1 = [float(value) for value in monitor.split()]
area = pya.DBox(x0, y0, x1, y1)
for number in (1, 5, 8, 10, 30, 50, 67):
    final_top.shapes(final.layer(number, 23)).insert(area)

options = pya.SaveLayoutOptions()
options.write_context_info = False
final.write(output, options)
