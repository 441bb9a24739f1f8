# =============================================================================
# layout_image.py    PNG picture of a placed or routed level
# =============================================================================
#
# usage: klayout -zz -r scripts/layout_image.py -rd def=DEF -rd lefs="LEF..." -rd out=PNG
#        [-rd layers="M1 M2 ..."] [-rd width=900] [-rd height=800]

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_resolution_mode = 1
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(def_file if "def_file" in globals() else globals()["def"], options, True)
view.max_hier()

# Layers to draw, all when none are named
shown = set(layers.split()) if "layers" in globals() and layers else None
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    name = properties.source.split(" ")[0].split(".")[0].split("/")[0]
    properties.visible = shown is None or name in shown
    view.set_layer_properties(entry, properties)
    entry.next()

view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.save_image(out, int(globals().get("width", "900")), int(globals().get("height", "800")))
