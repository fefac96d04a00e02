# Picture of the top's clock distribution from its DEF:
# klayout -zz -r THIS -rd def=FILE -rd png=FILE -rd width=PIXELS
import os
import re
import sys
from pathlib import Path

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import read_lef  # noqa: E402

PROJECT = Path(__file__).resolve().parent.parent
PARTITIONS = ("llc_bank", "llc_ctrl")
OUTPUTS = ("Y", "GCLK")

# Colors by layer, drawn in this order with the last on top
GROUPS = {
    "north": 0x2f62b0,
    "channel": 0x3c9a50,
    "south": 0xe08a2c,
    "gated": 0x8a4fb0,
    "partition": 0x303030,
}
STYLE = {
    "partition": {"fill": 0xf2f2f2, "frame": 0x303030, "width": 1},
    **{f"{name} registers": {"fill": color, "frame": color, "width": 0} for name, color in GROUPS.items()},
    **{f"{name} branches": {"fill": color, "frame": color, "width": 0} for name, color in GROUPS.items()},
    "trunk": {"fill": 0xc8323c, "frame": 0xc8323c, "width": 0},
    "outline": {"fill": None, "frame": 0x000000, "width": 2},
    "label boxes": {"fill": 0xffffff, "frame": 0x000000, "width": 1},
    "labels": {"fill": 0x000000, "frame": 0x000000, "width": 0},
}
CHAIN = re.compile(r"^(clock_(north|channel|south|gates|gate\d+)|partition_clock_(\S+))_(\d+)$")


def lefs():
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    paths = [*sorted(platform.glob("asap7sc7p5t_28_*_1x_*.lef"))]
    paths += [PROJECT / "build" / name / "final" / f"{name}.lef" for name in PARTITIONS]
    for path in paths:
        if not path.exists():
            raise RuntimeError(f"no LEF {path}")
    return paths


def read_def(path):
    """Die, clock port, placed components and clock nets' pins of a DEF, in its units"""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                         section, re.M):
        components[name.replace("\\", "")] = (master, int(x), int(y))
    port = re.search(r"^\s*- clk \+ NET clk .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M | re.S)
    nets = {}
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for entry in re.split(r"\n\s*- ", section)[1:]:
        head = entry.split("+", 1)[0]
        if "+ USE CLOCK" not in entry:
            continue
        name = head.split()[0]
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    if not components or not nets or not port:
        raise RuntimeError(f"{path}: no components, clock nets or clock port")
    return units, die, (int(port.group(1)), int(port.group(2))), components, nets


def groups(components, nets):
    """Group of every register below each branch end, found down the clock nets"""
    output_net = {}
    loads = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin in OUTPUTS:
                output_net[inst] = net
            else:
                loads.setdefault(net, []).append(inst)
    group_of = {}

    def walk(inst, group):
        for load in loads.get(output_net.get(inst, ""), []):
            master = components.get(load, ("",))[0]
            if master.startswith(("SDF", "DFF")):
                group_of[load] = group
            elif load in output_net:
                walk(load, group)

    for inst, (master, _, _) in components.items():
        match = re.match(r"^clock_(north|channel|south)_root$", inst)
        if match:
            walk(inst, match.group(1))
        elif master.startswith("ICG"):
            walk(inst, "gated")
    return group_of


def chains(components):
    """Buffers of each branch, in order from the hub"""
    found = {}
    for inst in components:
        match = CHAIN.match(inst)
        if match:
            found.setdefault(match.group(1), []).append((int(match.group(4)), inst))
    return {name: [inst for _, inst in sorted(items)] for name, items in found.items()}


def branch_group(name):
    if name.startswith("partition_clock_"):
        return "partition"
    if name.startswith("clock_gate"):
        return "gated"
    return name[len("clock_"):]


def label(cell, layers, text, center, size, dbu):
    """Black text of the given height in a white box, centred on a point"""
    generator = pya.TextGenerator.default_generator()
    glyphs = generator.text(text, dbu, size * dbu / generator.dheight())
    glyphs.move(center - glyphs.bbox().center())
    cell.shapes(layers["label boxes"]).insert(glyphs.bbox().enlarged(round(size / 3)))
    cell.shapes(layers["labels"]).insert(glyphs)


def draw(path, cells):
    units, die, port, components, nets = read_def(path)
    dbu = 1 / units
    picture = pya.Layout()
    picture.dbu = dbu
    cell = picture.create_cell("clock")
    layers = {name: picture.layer(number + 1, 0, name) for number, name in enumerate(STYLE)}
    die_box = pya.Box(*die)
    cell.shapes(layers["outline"]).insert(die_box)
    size = die_box.height() / 40

    def centre(inst):
        master, x, y = components[inst]
        width, height = cells[master]["size"]
        return pya.Point(x + round(width * units / 2), y + round(height * units / 2))

    # Partitions
    for inst, (master, x, y) in components.items():
        if master in PARTITIONS:
            width, height = cells[master]["size"]
            box = pya.Box(x, y, x + round(width * units), y + round(height * units))
            cell.shapes(layers["partition"]).insert(box)
            label(cell, layers, inst, pya.Point(box.center().x, box.top - round(3 * size)), size, dbu)

    # Registers by region
    dot = round(0.6 * units)
    registers = groups(components, nets)
    print(f"{path}: {len(registers)} registers below the branches")
    for inst, group in registers.items():
        point = centre(inst)
        cell.shapes(layers[f"{group} registers"]).insert(pya.Box(point.x - dot, point.y - dot, point.x + dot, point.y + dot))

    # Trunk and branches
    hub = centre("clock_hub")
    width = round(1.6 * units)
    cell.shapes(layers["trunk"]).insert(pya.Path([pya.Point(*port), pya.Point(port[0], hub.y), hub], 2 * width))
    for name, buffers in chains(components).items():
        start = centre("clock_gate_hub") if re.match(r"clock_gate\d", name) else hub
        points = [start] + [centre(inst) for inst in buffers]
        manhattan = [points[0]]
        for point in points[1:]:
            manhattan += [pya.Point(point.x, manhattan[-1].y), point]
        cell.shapes(layers[f"{branch_group(name)} branches"]).insert(pya.Path(manhattan, width))
        for point in points[1:]:
            cell.shapes(layers[f"{branch_group(name)} branches"]).insert(
                pya.Box(point.x - 2 * dot, point.y - 2 * dot, point.x + 2 * dot, point.y + 2 * dot))
    label(cell, layers, "hub", hub + pya.Vector(round(2 * size), round(1.5 * size)), size, dbu)
    label(cell, layers, "clk", pya.Point(port[0] + round(2.5 * size), port[1] + round(1.2 * size)), size, dbu)
    return picture, cell, layers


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
    for name, style in STYLE.items():
        properties = pya.LayerPropertiesNode()
        properties.source = f"{picture.get_info(layers[name]).layer}/0"
        if style["fill"] is not None:
            properties.fill_color = style["fill"]
        properties.frame_color = style["frame"]
        properties.dither_pattern = 0 if style["fill"] is not None else 1
        properties.width = style["width"]
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    box = cell.dbbox()
    height = round(width * box.height() / box.width())
    view.save_image_with_options(png, width, height, 0, 2, 0, box.enlarged(2.0, 2.0), False)


cells = read_lef(lefs())
picture, cell, layers = draw(globals()["def"], cells)
show(picture, cell, layers, png, int(width))
