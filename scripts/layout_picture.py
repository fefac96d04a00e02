# Picture of a routed level from its DEF: klayout -zz -r THIS -rd level=NAME -rd png=FILE -rd width=PIXELS
import os
import sys
from pathlib import Path

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import read_lef  # noqa: E402

PROJECT = Path(__file__).resolve().parent.parent
BUILD = Path(globals().get("build", PROJECT / "build"))
PARTITIONS = ("llc_bank", "llc_ctrl")
SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
VIA_PREFIX = "VIA_"

# Colors by layer, drawn in this order with the last on top
STYLE = {
    "partition": {"fill": 0xf2f2f2, "frame": 0x303030, "dither": 0, "width": 2},
    "cells": {"fill": 0xdfc27a, "frame": 0xdfc27a, "dither": 0, "width": 0},
    "macros": {"fill": 0x7f9cc6, "frame": 0x233f6b, "dither": 0, "width": 1},
    "M2": {"color": 0xa8a8a8},
    "M3": {"color": 0xe08a2c},
    "M4": {"color": 0xc8323c},
    "M5": {"color": 0x3c9a50},
    "M6": {"color": 0x2f62b0},
    "M7": {"color": 0x8a4fb0},
    "macro frames": {"fill": None, "frame": 0x101010, "dither": 1, "width": 1},
    "outline": {"fill": None, "frame": 0x000000, "dither": 1, "width": 2},
    "label boxes": {"fill": 0xffffff, "frame": 0x000000, "dither": 0, "width": 1},
    "labels": {"fill": 0x000000, "frame": 0x000000, "dither": 0, "width": 0},
}


def lefs():
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    paths = [platform / "asap7_tech_1x_201209.lef", *sorted(platform.glob("asap7sc7p5t_28_*_1x_*.lef")),
             *sorted(platform.glob("fake*.lef"))]
    paths += [BUILD / name / "final" / f"{name}.lef" for name in PARTITIONS]
    for path in paths:
        if not path.exists():
            raise RuntimeError(f"no LEF {path}")
    return paths


def read_def(level):
    """The level's routed DEF: signal wires alone, with every component placed"""
    path = BUILD / level / "final" / "final.def"
    if not path.exists():
        raise RuntimeError(f"no routed DEF {path}")
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [str(path) for path in lefs()]
    config.read_lef_with_def = False
    config.via_cellname_prefix = VIA_PREFIX
    config.instance_property_name = "name"
    # Supply wires and via shapes go to layers of their own, which the picture
    # leaves out with the pins and labels.
    config.special_routing_suffix = ".SUPPLY"
    config.special_routing_datatype = 5
    config.via_geometry_suffix = ".VIA"
    config.via_geometry_datatype = 6
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    layout = pya.Layout()
    layout.read(str(path), options)
    return layout


def level_shapes(level, cells):
    """Cell rows, macros, partitions and signal wires of a level, in its database units"""
    layout = read_def(level)
    top = layout.top_cell()
    shapes = {name: pya.Region() for name in ("cells", "macros", "partition", *SIGNAL_LAYERS)}
    places = []
    for instance in top.each_inst():
        master = instance.cell.name
        if master.startswith(VIA_PREFIX):
            continue
        if master not in cells:
            raise RuntimeError(f"{level}: no view of {master}")
        width, height = cells[master]["size"]
        box = instance.trans * pya.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
        if master in PARTITIONS:
            places.append((master, instance.trans, instance.property("name"), box))
            shapes["partition"].insert(box)
        elif cells[master]["class"] == "BLOCK":
            shapes["macros"].insert(box)
        elif cells[master]["subclass"] not in ("SPACER", "WELLTAP"):
            shapes["cells"].insert(box)

    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name in SIGNAL_LAYERS and info.datatype == 0:
            shapes[info.name].insert(top.shapes(index))

    # Rows of cells merge into areas, so that the picture shows where the logic sits.
    bridge = round(0.3 / layout.dbu)
    shapes["cells"] = shapes["cells"].sized(bridge).merged().sized(-bridge)
    die = pya.Region(top.shapes(layout.find_layer(pya.LayerInfo("OUTLINE"))))
    if die.is_empty():
        raise RuntimeError(f"{level}: no die area")
    return shapes, layout.dbu, places, die.bbox()


def picture_layout(level, cells):
    """A layout of plain shapes, one layer for each kind. The top has the
    partitions' macros and cell areas drawn in place. A partition is drawn
    twice, its macros and cell areas beside its signal wires, since its wires
    would hide the rest."""
    shapes, dbu, places, die = level_shapes(level, cells)
    picture = pya.Layout()
    picture.dbu = dbu
    cell = picture.create_cell(level)
    layers = {name: picture.layer(number + 1, 0, name) for number, name in enumerate(STYLE)}

    if not places:
        size = min(die.width(), die.height()) / 25
        gap = round(3 * size)
        if die.height() > die.width():
            step = pya.Vector(die.width() + gap, 0)
        else:
            step = pya.Vector(0, -die.height() - gap)
        for name in ("cells", "macros"):
            cell.shapes(layers[name]).insert(shapes[name])
        for name in SIGNAL_LAYERS:
            cell.shapes(layers[name]).insert(shapes[name].moved(step))
        cell.shapes(layers["macro frames"]).insert(shapes["macros"].moved(step))
        for move, text in ((pya.Vector(), "cells and macros"), (step, "signal wires")):
            cell.shapes(layers["outline"]).insert(die.moved(move))
            label(cell, layers, text, pya.Point(die.center().x, die.top + round(1.5 * size)) + move, size, dbu)
        return picture, cell, layers

    for name, region in shapes.items():
        cell.shapes(layers[name]).insert(region)
    cell.shapes(layers["outline"]).insert(die)
    inner = {}
    for partition, place, _, _ in places:
        if partition not in inner:
            inner[partition], inner_dbu, _, _ = level_shapes(partition, cells)
            if inner_dbu != dbu:
                raise RuntimeError(f"{partition} counts {inner_dbu} um a unit, {level} {dbu} um")
        for name in ("cells", "macros"):
            cell.shapes(layers[name]).insert(inner[partition][name].transformed(place))

    # Names of the partitions, and of the bands above and below the banks
    boxes = {name: box for _, _, name, box in places}
    size = die.height() / 40
    for name, box in boxes.items():
        label(cell, layers, name, box.center(), size, dbu)
    banks = [box for name, box in boxes.items() if name.startswith("u_bank")]
    north = (max(box.top for box in banks) + die.top) // 2
    label(cell, layers, "north band", pya.Point(die.center().x, north), size, dbu)
    below = [box.top for name, box in boxes.items() if not name.startswith("u_bank")]
    south = (min(box.bottom for box in banks) + max(below + [die.bottom])) // 2
    label(cell, layers, "south band", pya.Point(die.left + die.width() // 4, south), size, dbu)
    return picture, cell, layers


def label(cell, layers, text, center, size, dbu):
    """Black text of the given height in a white box, centred on a point"""
    generator = pya.TextGenerator.default_generator()
    glyphs = generator.text(text, dbu, size * dbu / generator.dheight())
    glyphs.move(center - glyphs.bbox().center())
    cell.shapes(layers["label boxes"]).insert(glyphs.bbox().enlarged(round(size / 3)))
    cell.shapes(layers["labels"]).insert(glyphs)


def show(picture, cell, layers, png, width):
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(picture, False)
    view.active_cellview().cell = cell
    view.max_hier()
    view.clear_layers()

    for name in STYLE:
        style = STYLE[name]
        properties = pya.LayerPropertiesNode()
        properties.source = f"{picture.get_info(layers[name]).layer}/0"
        if "color" in style:
            properties.fill_color = style["color"]
            properties.frame_color = style["color"]
            properties.dither_pattern = 0
            properties.width = 1
        else:
            if style["fill"] is not None:
                properties.fill_color = style["fill"]
            properties.frame_color = style["frame"]
            properties.dither_pattern = style["dither"]
            properties.width = style["width"]
        view.insert_layer(view.end_layers(), properties)

    view.zoom_fit()
    box = cell.dbbox()
    height = round(width * box.height() / box.width())
    view.save_image_with_options(png, width, height, 0, 2, 0, box.enlarged(2.0, 2.0), False)


cells = read_lef(lefs())
picture, cell, layers = picture_layout(level, cells)
show(picture, cell, layers, png, int(width))
