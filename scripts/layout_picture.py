# Small picture of a merged layout for the README: klayout -zz -r scripts/layout_picture.py -rd gds=... -rd png=...
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds, 0)
view.max_hier()

# Signal metals only (M3, M4, M7): the grid's straps would hide everything at this size
shown = {(30, 0): "#d09040", (40, 0): "#c04040", (70, 0): "#3060b0"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in shown
    if key in shown:
        properties.fill_color = int(shown[key][1:], 16)
        properties.frame_color = int(shown[key][1:], 16)
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png, int(width), int(height))
