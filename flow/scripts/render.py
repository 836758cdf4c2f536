import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, *lef_files = sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# Macro bodies by their met3 obstruction, cell outlines, block pins and the met5 straps
styles = {
    "met3.OBS": ("#b0c4de", 0),
    "OUTLINE": ("#6a3d9a", 1),
    "met5": ("#e0e0e0", 1),
    "met2.PIN": ("#d62728", 0),
    "met3.PIN": ("#d62728", 0),
}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name or properties.name or ""
    name = name.split(" ")[0]
    style = styles.get(name)
    properties.visible = style is not None
    if style:
        properties.fill_color = int(style[0][1:], 16)
        properties.frame_color = int(style[0][1:], 16)
        properties.dither_pattern = style[1]
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png_file, 2400, 700)
print(png_file)
