# One copy of each shape in every cell of the merged layout
#
# The merge joins cells of the same name, and each partition's GDS brings its
# own copy of the standard cells and vias that the platform's libraries and
# the top already hold. The copies are equal, but they doubled the time of
# every DRC window, so the repeats are dropped.
import pya

layout = pya.Layout()
layout.read(in_file)

removed = 0
for cell in layout.each_cell():
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer)
        if shapes.size() < 2:
            continue
        seen = set()
        repeats = []
        for shape in shapes.each():
            key = str(shape)
            if key in seen:
                repeats.append(shape)
            else:
                seen.add(key)
        for shape in repeats:
            shapes.erase(shape)
        removed += len(repeats)

# Without dates the file is the same for the same layout, and final/ keeps it.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"Repeated shapes removed: {removed}")
