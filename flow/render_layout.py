# Layout picture from a DEF

import os
import pya

# Read the DEF with the kit's and the macros' LEF
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.environ["TECH_LEF"], os.environ["STDCELL_LEF"]] + os.environ["MACRO_LEFS"].split()
view = pya.LayoutView()
view.load_layout(os.environ["DEF_FILE"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")

# Show cells by their first metal, macros by their fourth, and the grid
colors = {
    "OUTLINE": (0x000000, 0),
    "Metal1": (0xb0b0b0, 0),
    "Metal4": (0x4060c0, 0),
    "Metal5": (0xe08020, 1),
    "TopMetal1": (0x30a030, 1),
    "TopMetal2": (0x8040a0, 1),
}
layout = view.active_cellview().layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in colors:
        continue
    color, hatched = colors[info.name]
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 1 if not hatched else 5
    props.width = 1
    view.insert_layer(view.end_layers(), props)

bounds = view.active_cellview().cell.dbbox()
view.zoom_box(bounds)
width = int(os.environ.get("PNG_WIDTH", "1000"))
height = max(200, int(width * bounds.height() / bounds.width()))
view.save_image(os.environ["PNG_FILE"], width, height)
print("render_layout: wrote", os.environ["PNG_FILE"], width, "x", height)
