# =============================================================================
# image.py    Picture of the routed top from its GDS
# =============================================================================

# Run as: klayout -zz -rd gds=FILE -rd layers=LYP -rd png=FILE -r image.py

import pya

width = 800
height = 709

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# The top's own routing layers, with the tiles, register files and cells as
# outlines. M8 and M9 carry only the grid, which would cover the picture.
# The layer properties name each layer as "19 / 0 M1 drawing".
colours = {"M2": 0x3060d0, "M3": 0xd04030, "M4": 0x30a050, "M5": 0xe09020,
           "M6": 0x8040b0, "M7": 0x20a0a0}
view.max_hier_levels = 1
for layer in view.each_layer():
    words = layer.name.split()
    shown = len(words) == 5 and words[3] in colours and words[4] == "drawing"
    layer.visible = shown
    if shown:
        layer.fill_color = colours[words[3]]
        layer.frame_color = colours[words[3]]
        layer.dither_pattern = 0
view.zoom_fit()
view.save_image(png, width, height)
