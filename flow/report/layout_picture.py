# ==============================================================================
# layout_picture.py : small PNG of the placed and routed block
# ==============================================================================

import pya

# Variables from the command line (klayout -zz -r ... -rd name=value)
boxes_file = globals()["boxes_file"]
png_file = globals()["png_file"]
width = int(globals().get("width", "1200"))

# Each instance is drawn as a box of its class, so that the picture shows
# the banks, the threshold-voltage mix, the clock trees and the hold repair.
classes = [
    ("RVT", "#8fa9c8"),
    ("LVT", "#e0a030"),
    ("SLVT", "#c0392b"),
    ("hold", "#7d3c98"),
    ("clock", "#1e8449"),
    ("bank", "#303030"),
]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(index + 1, 0) for index, (name, colour) in enumerate(classes)}
outline = layout.layer(100, 0)

counts = {}
with open(boxes_file) as handle:
    for line in handle:
        kind, *numbers = line.split()
        box = pya.Box(*[int(value) for value in numbers])
        if kind == "die":
            top.shapes(outline).insert(box)
            continue
        counts[kind] = counts.get(kind, 0) + 1
        top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, (kind, colour) in enumerate(classes):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % (index + 1)
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
frame = pya.LayerPropertiesNode()
frame.source = "100/0@1"
frame.frame_color = 0x000000
frame.dither_pattern = 1
view.insert_layer(view.end_layers(), frame)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, width, int(width / 1.5))
print("layout_picture: wrote %s; %s" % (png_file, ", ".join("%s %d" % item for item in sorted(counts.items()))))
