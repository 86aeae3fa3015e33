# layout picture of a GDS: python3 scripts/layout_picture.py GDS PNG [WIDTH]
import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)

# metals and top metals only, drawn over each other from the bottom up
shown = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
colours = {8: 0x4060c0, 10: 0x40a040, 30: 0xc08040, 50: 0xa040a0, 67: 0x40a0a0, 126: 0xd04040, 134: 0x808080}
layout = view.cellview(0).layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in shown and info.datatype == 0:
        node = lay.LayerProperties()
        node.source = f"{info.layer}/0@1"
        node.fill_color = colours[info.layer]
        node.frame_color = colours[info.layer]
        node.dither_pattern = 1 if info.layer < 100 else 5
        node.name = shown[info.layer]
        view.insert_layer(view.end_layers(), node)

# macros as outlines
node = lay.LayerProperties()
node.source = "189/0@1"
node.frame_color = 0x000000
node.dither_pattern = 1
view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
top = layout.top_cell().bbox()
height = int(width * top.height() / top.width())
view.save_image(png, width, height)
print(f"{png}: {width} x {height} from {gds}")
