import os
import klayout.db as db
import klayout.lay as lay

# The DEF is read with the LEF views of its cells. The picture shows cell
# and macro outlines, the partitions' blocked area and the pins, and leaves
# the wiring out.
options = db.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = os.environ["IMAGE_LEFS"].split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False

view = lay.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

styles = {
    "TopMetal1.BLK": (0xe8b0b0, 0xc05050, 5),
    "PLACEMENT_BLK": (0xf0e0a0, 0xc0a040, 5),
    "OUTLINE": (0x4060c0, 0x203080, 1),
    "Metal3.PIN": (0x000000, 0x000000, 0),
    "Metal4.PIN": (0x000000, 0x000000, 0),
}
layout = view.cellview(0).layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in styles:
        continue
    fill, frame, pattern = styles[info.name]
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.name = info.name
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image_with_options(os.environ["IMAGE_PNG"], int(os.environ.get("IMAGE_WIDTH", "3000")),
                             int(os.environ.get("IMAGE_HEIGHT", "700")), 0, 0, 0, db.DBox(), False)
