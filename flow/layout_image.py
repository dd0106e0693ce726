# -----------------------------------------------------------------------------
# layout_image.py  Picture of the routed GDS
# -----------------------------------------------------------------------------
import os

import pya

layout = pya.Layout()
layout.read(os.environ["GDS"])

# Routing layers only, each in its own colour (GDS layer/datatype)
shown = {
    "met1": ((68, 20), 0x3050ff),
    "met2": ((69, 20), 0xff40a0),
    "met3": ((70, 20), 0x20b050),
    "met4": ((71, 20), 0xe0a000),
    "met5": ((72, 20), 0x808080),
}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for name, ((layer, datatype), colour) in shown.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name == "met5" else 0
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(os.environ["IMAGE"], 1600, 820)
