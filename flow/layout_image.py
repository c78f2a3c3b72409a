# ============================================================================
# layout_image.py
# PNG of a placed or routed DEF for the README
# ============================================================================

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(":")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.produce_cell_outlines = False
options.lefdef_config.produce_pin_names = False
options.lefdef_config.produce_lef_pins = True
options.lefdef_config.macro_layout_files = cell_layouts.split(":")

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(layer_properties)
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                   ("text-visible", "false"), ("cell-box-visible", "false")):
    view.set_config(key, value)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1000, 776)
