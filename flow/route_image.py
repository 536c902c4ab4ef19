import os

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_files.split()
lefdef.produce_cell_outlines = True
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
lefdef.macro_resolution_mode = 1
lefdef.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# LAYERS
# Cell and macro outlines with the routed wires of M2 to M6. Cell layouts
# and M1 would hide the wiring at this scale.
colors = {"M2": 0x2E7D32, "M3": 0xC62828, "M4": 0x1565C0, "M5": 0xEF6C00, "M6": 0x6A1B9A}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name
    metal = name.split(".")[0].split(" ")[0]
    wire = metal in colors and "." not in name
    properties.visible = name == "OUTLINE" or wire
    if name == "OUTLINE":
        properties.frame_color = 0x606060
        properties.dither_pattern = 1
    elif wire:
        properties.frame_color = colors[metal]
        properties.fill_color = colors[metal]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png_file, int(os.environ.get("IMAGE_WIDTH", "1200")), int(os.environ.get("IMAGE_HEIGHT", "800")))
