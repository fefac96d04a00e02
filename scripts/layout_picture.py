# Small picture of a merged layout for the README: klayout -zz -r scripts/layout_picture.py -rd gds=... -rd png=... -rd width=... -rd height=...
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
# Labels drawn as text, such as the macros' names, would cover the picture
layout = pya.Layout(True)
layout.read(gds)
for cell in layout.each_cell():
    for layer_index in layout.layer_indexes():
        shapes = cell.shapes(layer_index)
        texts = [shape for shape in shapes.each(pya.Shapes.STexts)]
        for shape in texts:
            shapes.erase(shape)

# Macros without a layout of their own would be drawn as boxes with their names
empty = [cell.cell_index() for cell in layout.each_cell() if cell.is_empty()]
for cell_index in empty:
    layout.delete_cell(cell_index)

view.show_layout(layout, False)
view.max_hier()

# Signal metals M3, M4 and M7 only: the grid's straps on M6 would hide everything at this size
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
