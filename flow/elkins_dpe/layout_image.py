import os
import klayout.db as db
import klayout.lay as lay

# The DEF is read with the LEF views of every cell, and the picture shows
# the cell outlines, macros, pins and the power grid.
options = db.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = os.environ["IMAGE_LEFS"].split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.load_layer_props(os.environ["IMAGE_LAYER_PROPERTIES"])
view.max_hier()
view.zoom_fit()
view.save_image_with_options(os.environ["IMAGE_PNG"], int(os.environ.get("IMAGE_WIDTH", "2400")),
                             int(os.environ.get("IMAGE_HEIGHT", "600")), 0, 0, 0, db.DBox(), False)
