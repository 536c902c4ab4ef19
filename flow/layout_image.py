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
# Cell and macro outlines, pins and the M8 and M9 supply straps. Lower
# metal hides the placement at this scale, and the M7 track blockages
# would cover the whole die.
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name
    metal = name.split(".")[0]
    properties.visible = (
        name == "OUTLINE"
        or name.endswith(".PIN")
        or (metal in ("M8", "M9") and not name.endswith((".BLK", ".LABEL")))
    )
    if name == "OUTLINE":
        properties.frame_color = 0x3060A0
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png_file, int(os.environ.get("IMAGE_WIDTH", "1600")), int(os.environ.get("IMAGE_HEIGHT", "700")))
