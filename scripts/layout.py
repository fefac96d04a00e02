"""Placed layouts, cell views and flow settings as the checks read them"""

import csv
import os
import re
import subprocess
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent

# Cells without logic, which utilization leaves out
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    """An input that is missing or cannot be read, so the check cannot run"""


def results_dir(level):
    return PROJECT / "build" / level / "results" / "asap7" / level / "base"


def final_dir(level):
    return PROJECT / "build" / level / "final"


def kit_libraries(corner):
    """The kit's Liberty of one corner (TT, SS or FF) in every threshold flavor"""
    folder = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "lib" / "NLDM"
    paths = []
    for flavor in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{flavor}_{corner}_nldm_*.lib*"))
            if not found:
                raise CheckError(f"no {corner} {group} {flavor} Liberty in {folder}")
            paths.append(found[-1])
    return paths


def kit_lefs(settings):
    """Technology, standard cell and macro views, in the order a reader wants them"""
    platform = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "lef"
    paths = [platform / "asap7_tech_1x_201209.lef", *sorted(platform.glob("asap7sc7p5t_28_*_1x_*.lef")),
             *[Path(p) for p in settings["ADDITIONAL_LEFS"].split()]]
    for path in paths:
        if not path.exists():
            raise CheckError(f"no LEF {path}")
    return paths


def placed_def(level):
    for name in ("3_place.def", "3_3_place_gp.def"):
        path = results_dir(level) / name
        if path.exists():
            return path
    raise CheckError(f"{level}: no placed DEF in {results_dir(level)}")


def flow_settings(level, names):
    """Values of the level's make variables, as the flow reads its config.mk"""
    config = PROJECT / "flow" / level / "config.mk"
    if not config.exists():
        raise CheckError(f"no {config}")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")

    printer = "settings:\n" + "".join(f"\t@echo '{name}=$({name})'\n" for name in names)
    result = subprocess.run(
        ["make", "--no-print-directory", "-s", "-f", str(config), "-f", "-", "settings",
         f"DESIGN_CONFIG={config}", f"PLATFORM_DIR={flow_home}/platforms/asap7"],
        input=printer, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"make could not read {config}: {result.stderr.strip()}")

    settings = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    missing = [name for name in names if not settings.get(name, "").strip()]
    if missing:
        raise CheckError(f"{config} sets no {', '.join(missing)}")
    return {name: settings[name].strip() for name in names}


def numbers(text):
    return [float(word) for word in text.split()]


def cell_lefs(settings):
    """The kit's standard cell views and the level's macro views"""
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    paths = sorted(platform.glob("asap7sc7p5t_*.lef")) + [Path(p) for p in settings["ADDITIONAL_LEFS"].split()]
    for path in paths:
        if not path.exists():
            raise CheckError(f"no LEF {path}")
    return paths


def read_lef(paths):
    """Size, class with its subclass, and pins (direction, use, shapes) of every macro"""
    cells = {}
    for path in paths:
        cell = pin = None
        layer = ""
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    cell = {"name": words[1], "size": None, "class": "", "subclass": "", "pins": {}}
                    cells[words[1]] = cell
                elif cell is None:
                    continue
                elif key == "END" and pin and words[1:] == [pin["name"]]:
                    pin = None
                elif key == "END" and words[1:] == [cell["name"]]:
                    cell = None
                elif key == "SIZE":
                    cell["size"] = (float(words[1]), float(words[3]))
                elif key == "CLASS" and pin is None:
                    cell["class"] = words[1]
                    cell["subclass"] = words[2] if len(words) > 2 else ""
                elif key == "PIN":
                    pin = {"name": words[1], "direction": "", "use": "SIGNAL", "rects": []}
                    cell["pins"][words[1]] = pin
                elif pin and key == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin and key == "USE":
                    pin["use"] = words[1]
                elif pin and key == "LAYER":
                    layer = words[1]
                elif pin and key == "RECT":
                    pin["rects"].append((layer, *[float(w) for w in words[-4:]]))
    return cells


def transform(x, y, orient, width, height):
    """A point of a macro drawn at the origin, in its placed bounding box"""
    return {
        "N": (x, y), "S": (width - x, height - y),
        "W": (height - y, x), "E": (y, width - x),
        "FN": (width - x, y), "FS": (x, height - y),
        "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


# Pin shapes turn about the pin's own origin.
PIN_TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


class Layout:
    """Die, components, pins and net connections of a DEF, in um"""

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.exists():
            raise CheckError(f"no DEF {self.path}")
        text = self.path.read_text()

        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA ((?:\s*" + POINT + r")+)", text, re.M)
        if not units or not die:
            raise CheckError(f"{self.path}: no UNITS or DIEAREA")
        self.dbu = float(units.group(1))
        points = [float(v) / self.dbu for v in re.findall(r"-?\d+", die.group(1))]
        self.die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))

        self.components = {}
        for statement in section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+" + POINT + r"\s+(\w+)", statement)
            if not match:
                raise CheckError(f"{self.path}: unreadable component '{statement[:80]}'")
            location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu) if place else None
            self.components[match.group(1)] = {
                "master": match.group(2), "location": location,
                "orient": place.group(4) if place else None,
                "status": place.group(1) if place else "UNPLACED"}

        self.pins = {}
        for statement in section(text, "PINS"):
            name = re.match(r"-\s+(\S+)", statement).group(1)
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
            use = re.search(r"\+\s+USE\s+(\w+)", statement)
            pin = {"direction": direction.group(1) if direction else "",
                   "use": use.group(1) if use else "SIGNAL", "shapes": []}
            pending = []
            for token in re.finditer(r"LAYER\s+(\S+)\s+" + POINT + r"\s*" + POINT
                                     + r"|(?:PLACED|FIXED|COVER)\s+" + POINT + r"\s+(\w+)", statement):
                if token.group(1):
                    pending.append((token.group(1), *[int(v) for v in token.groups()[1:5]]))
                    continue
                x, y, orient = int(token.group(6)), int(token.group(7)), token.group(8)
                for layer, x1, y1, x2, y2 in pending:
                    corners = [PIN_TURNS[orient](x1, y1), PIN_TURNS[orient](x2, y2)]
                    xs = [x + cx for cx, _ in corners]
                    ys = [y + cy for _, cy in corners]
                    pin["shapes"].append((layer, min(xs) / self.dbu, min(ys) / self.dbu,
                                          max(xs) / self.dbu, max(ys) / self.dbu))
                pending = []
            self.pins[name] = pin

        # Placement blockages, the floorplan's mark of a plain channel
        self.blockages = []
        if re.search(r"^BLOCKAGES \d+ ;", text, re.M):
            for statement in section(text, "BLOCKAGES"):
                rect = re.search(r"RECT\s+" + POINT + r"\s*" + POINT, statement)
                if statement.startswith("- PLACEMENT") and rect:
                    self.blockages.append(tuple(int(v) / self.dbu for v in rect.groups()))

        self.nets = {}
        for statement in section(text, "NETS"):
            name = re.match(r"-\s+(\S+)", statement).group(1)
            connections = statement.split("+", 1)[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)

    def box(self, name, cells):
        """Placed bounding box of a component, in um"""
        component = self.components[name]
        width, height = cells[component["master"]]["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = component["location"]
        return (x, y, x + width, y + height)

    def connectivity(self, cells):
        """Net of every connected pin, and the pin that drives every net"""
        net_of = {}
        driver = {}
        for net, connections in self.nets.items():
            for inst, pin in connections:
                net_of[(inst, pin)] = net
                if inst == "PIN":
                    if self.pins.get(pin, {}).get("direction") == "INPUT":
                        driver[net] = (inst, pin)
                    continue
                master = self.components.get(inst, {}).get("master")
                if master not in cells:
                    raise CheckError(f"{self.path}: net {net} reaches {inst}, whose cell has no view")
                if cells[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    driver[net] = (inst, pin)
        return net_of, driver


def read_chains(path):
    """Flops of each chain in order, from the flow's chain file"""
    path = Path(path)
    if not path.exists():
        raise CheckError(f"no chain file {path}")
    chains = {}
    with open(path) as record:
        rows = csv.reader(record, delimiter="\t")
        if next(rows, None) != ["chain", "position", "instance"]:
            raise CheckError(f"{path}: the header is not chain, position, instance")
        for number, row in enumerate(rows, 2):
            if len(row) != 3 or not row[0].isdigit() or not row[1].isdigit():
                raise CheckError(f"{path}:{number}: unreadable line {row}")
            chain = chains.setdefault(int(row[0]), [])
            if int(row[1]) != len(chain):
                raise CheckError(f"{path}:{number}: position {row[1]} follows {len(chain) - 1}")
            chain.append(row[2])
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


def utilization(layout, cells, core):
    """Area of the standard cells and macros over the core area.

    Tap, fill and decap cells are left out, since they carry no logic and the
    floorplan's targets count only the synthesized cells and the macros.
    """
    logic = macros = 0.0
    for name, component in layout.components.items():
        master = component["master"]
        if PHYSICAL_ONLY.match(master):
            continue
        if master not in cells or not cells[master]["size"]:
            raise CheckError(f"{layout.path}: no size for {master}")
        width, height = cells[master]["size"]
        if cells[master]["class"] == "BLOCK":
            macros += width * height
        else:
            logic += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return (logic + macros) / core_area, logic, macros, core_area


def channels(layout, cells):
    """Gaps between neighbouring macros side by side: width, cells inside, and
    whether a placement blockage covers the gap and so keeps it plain"""
    blocks = {name: layout.box(name, cells) for name, component in layout.components.items()
              if cells[component["master"]]["class"] == "BLOCK"}
    found = []
    for first, (ax0, ay0, ax1, ay1) in blocks.items():
        for second, (bx0, by0, bx1, by1) in blocks.items():
            low, high = max(ay0, by0), min(ay1, by1)
            if bx0 <= ax1 or high <= low:
                continue
            gap = (ax1, low, bx0, high)
            if any(cx0 < gap[2] and cx1 > gap[0] and cy0 < gap[3] and cy1 > gap[1]
                   for cx0, cy0, cx1, cy1 in blocks.values()):
                continue
            plain = any(x0 <= gap[0] + 1e-3 and x1 >= gap[2] - 1e-3 and y0 <= gap[1] + 1e-3 and y1 >= gap[3] - 1e-3
                        for x0, y0, x1, y1 in layout.blockages)
            inside = 0
            for name, component in layout.components.items():
                if name in blocks or PHYSICAL_ONLY.match(component["master"]):
                    continue
                x, y = component["location"]
                if gap[0] <= x < gap[2] and gap[1] <= y < gap[3]:
                    inside += 1
            found.append({"between": (first, second), "width": bx0 - ax1, "plain": plain, "cells": inside})
    return found
