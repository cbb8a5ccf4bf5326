# the ECO's new cells among the cells around them, drawn by klayout -zz -r
# with the boxes that flow/image_eco.tcl writes
import pya

boxes_file = boxes
image = picture
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["fill", "cell", "new"], start=1)}

with open(boxes_file) as lines:
    for line in lines:
        kind, *values = line.split()
        if kind == "area":
            x_min, y_min, x_max, y_max, dbu = (int(value) for value in values)
            layout.dbu = 1.0 / dbu
            continue
        top.shapes(layers[kind]).insert(pya.Box(*(int(value) for value in values)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, True)
view.active_cellview_index = index
view.max_hier()
colours = {1: 0xf0f0f0, 2: 0xb8b8c8, 3: 0xd02020}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    layer_number = layout.get_info(properties.layer_index()).layer
    properties.fill_color = colours[layer_number]
    properties.frame_color = colours[layer_number]
    # a wide frame, so that the new cells show at this scale
    properties.width = 5 if layer_number == 3 else 0
    properties.dither_pattern = 0
    view.set_layer_properties(node, properties)
    node.next()
view.zoom_box(pya.DBox(x_min * layout.dbu, y_min * layout.dbu, x_max * layout.dbu, y_max * layout.dbu))
view.save_image(image, 640, int(640 * (y_max - y_min) / (x_max - x_min)))
