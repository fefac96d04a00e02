#!/usr/bin/env python3
"""Cell counts of every level by stage, and the cells that the layout added"""

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from layout import PROJECT, CheckError, read_lef

LEVELS = {"llc_bank": 4, "llc_ctrl": 1, "llc_slice": 1}
STAGES = {"synthesized": "1_2_yosys.v", "placed": "3_place.def", "clock tree": "4_cts.def",
          "routed": "5_route.def", "final": "6_final.def"}

# Cells that the layout adds, by the names that the flow's steps and the
# project's own scripts give them
ADDED = (
    ("port buffers", r"^(input|output)\d+$"),
    ("repeaters", r"^(rebuffer|load_slew|wire|split|max_length|buffer)\d+$"),
    ("restructured logic", r"^(remap|clone)\d+$"),
    ("hold buffers", r"^hold\d+$"),
    ("clock tree", r"^(clkbuf_|clkload|clock_root_delay|partition_clock_|macro_clock_)"),
    ("scan", r"^scan_enable_|^scan_\w+_port_buffer$|_tail_buffer$"),
)
KINDS = ("synthesized", *[kind for kind, _ in ADDED], "tie cells", "other")
BUFFER_KINDS = ("port buffers", "repeaters", "hold buffers")

# Buses, by port, partition pin, register or unit name
BUSES = (
    ("ring", r"^(ring_|u_ring)"),
    ("request and command", r"^(req_|cmd_|u_arb)"),
    ("write data", r"^(wdat_|wbus_|wbuf_|u_wbuf)"),
    ("response", r"^(rsp_|bresp_|u_return)"),
    ("query", r"^qry_"),
    ("status", r"^(sts_|status_)"),
    ("register port", r"^(cfg_|u_cfg\b|err_|pred_drops)"),
    ("BIST", r"^(bist_|mbist_en|u_bist)"),
    ("scan", r"^scan_"),
    ("reset", r"^(rst_n|u_rst_sync|u_cfg_rst_sync)"),
)

# Two repeaters in series closer than this carry no wire between them
NEAR_UM = 5.0


def results(build, level):
    return Path(build) / level / "results" / "asap7" / level / "base"


def plain(name):
    """An instance or net name as the netlist and the DEF both give it"""
    return name.replace("\\", "")


def base(name):
    return re.sub(r"\[\d+\]", "", plain(name))


# Synthesized netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri", "assign"}
IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*"


def read_netlist(path, module):
    """Instances of a flat gate-level netlist, as (name, master)"""
    path = Path(path)
    if not path.exists():
        raise CheckError(f"no synthesized netlist {path}")
    text = path.read_text()

    statements = []
    words = []
    line = start = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        word = match.group(0)
        if word.startswith(("//", "/*")):
            continue
        if not words:
            start = line
        words.append(word)
        if word == ";" or words == ["endmodule"]:
            statements.append((start, words))
            words = []
    if words:
        raise CheckError(f"{path}:{start}: statement without its ';'")

    instances = []
    modules = []
    for number, words in statements:
        key = words[0]
        if key == "module":
            modules.append(words[1])
        elif key == "endmodule" or key in DECLARATIONS:
            continue
        elif (len(words) >= 5 and re.fullmatch(r"[A-Za-z_][\w$]*", key) and re.fullmatch(IDENTIFIER, words[1])
              and words[2] == "(" and words[-2:] == [")", ";"]):
            instances.append((plain(words[1].removeprefix("\\")), key))
        else:
            raise CheckError(f"{path}:{number}: cannot read '{' '.join(words[:8])}'")
    if modules != [module]:
        raise CheckError(f"{path}: modules {modules}, where a flat netlist of {module} has that one alone")
    return instances


# Layout

DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY",
                  "DIEAREA", "ROW", "TRACKS", "GCELLGRID"}
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
                "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
                "SCANCHAINS", "GROUPS"}
COMPONENT_OPTIONS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "WEIGHT", "HALO", "ROUTEHALO",
                     "REGION", "EEQMASTER", "GENERATE", "PROPERTY", "MASKSHIFT"}


class Layout:
    """Components, ports and net connections of a DEF, read line by line"""

    def __init__(self, path, design):
        self.path = Path(path)
        if not self.path.exists():
            raise CheckError(f"no DEF {self.path}")
        self.design = self.dbu = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        section = None
        expected = counted = first = 0
        statement = []
        with open(self.path) as layout:
            for number, line in enumerate(layout, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if section is None:
                    if words == ["END", "DESIGN"]:
                        break
                    section, expected = self.top_line(words, number)
                    counted = 0
                    continue

                if words == ["END", section]:
                    if statement:
                        raise CheckError(f"{self.path}:{first}: statement without its ';'")
                    if expected is not None and counted != expected:
                        raise CheckError(f"{self.path}:{number}: {section} holds {counted} statements, "
                                         f"its header {expected}")
                    section = None
                    continue
                if words[0] == "-":
                    if statement:
                        raise CheckError(f"{self.path}:{first}: statement without its ';'")
                    counted += 1
                    first = number
                    statement = [words]
                elif statement and (section != "NETS" or words[0] in ("+", "NEW", "(")):
                    statement.append(words)
                elif section != "PROPERTYDEFINITIONS":
                    raise CheckError(f"{self.path}:{number}: cannot read '{line.strip()[:80]}'")

                if statement and words[-1] == ";":
                    reader = {"COMPONENTS": self.component, "PINS": self.port, "NETS": self.net}.get(section)
                    if reader:
                        reader(statement, first)
                    statement = []
            else:
                raise CheckError(f"{self.path}: no END DESIGN")
        if section is not None:
            raise CheckError(f"{self.path}: {section} is not closed")
        if self.dbu is None or self.design != design:
            raise CheckError(f"{self.path}: design {self.design} in units of {self.dbu}, not {design}")

    def top_line(self, words, number):
        key = words[0]
        if key in DEF_STATEMENTS:
            if words[-1] != ";":
                raise CheckError(f"{self.path}:{number}: {key} without its ';'")
            if key == "UNITS":
                self.dbu = int(words[3])
            if key == "DESIGN":
                self.design = words[1]
            return None, None
        if key in DEF_SECTIONS:
            if key == "PROPERTYDEFINITIONS":
                return key, None
            if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                raise CheckError(f"{self.path}:{number}: {key} without a count")
            return key, int(words[1])
        raise CheckError(f"{self.path}:{number}: cannot read '{' '.join(words)[:80]}'")

    def component(self, lines, number):
        words = [word for line in lines for word in line]
        if len(words) < 4 or words[-1] != ";" or (len(words) > 4 and words[3] != "+"):
            raise CheckError(f"{self.path}:{number}: cannot read component '{' '.join(words[:8])}'")
        location = None
        for index in range(4, len(words) - 1):
            if words[index - 1] != "+":
                continue
            if words[index] not in COMPONENT_OPTIONS:
                raise CheckError(f"{self.path}:{number}: unknown component option {words[index]}")
            if words[index] in ("PLACED", "FIXED", "COVER"):
                try:
                    location = (int(words[index + 2]), int(words[index + 3]))
                except (IndexError, ValueError):
                    raise CheckError(f"{self.path}:{number}: cannot read the place of {words[1]}") from None
        self.components[plain(words[1])] = (words[2], location)

    def port(self, lines, number):
        words = [word for line in lines for word in line]
        if "DIRECTION" not in words[:-2]:
            raise CheckError(f"{self.path}:{number}: port {words[1]} without a direction")
        self.ports[plain(words[1])] = words[words.index("DIRECTION") + 1]

    def net(self, lines, number):
        words = lines[0][2:]
        for line in lines[1:]:
            if line[0] != "(":
                break
            words = words + line
        connections = []
        index = 0
        while index < len(words) and words[index] == "(":
            if ")" not in words[index:]:
                raise CheckError(f"{self.path}:{number}: open connection in net {lines[0][1]}")
            end = words.index(")", index)
            group = words[index + 1:end]
            if len(group) != 2 and group[2:] != ["+", "SYNTHESIZED"]:
                raise CheckError(f"{self.path}:{number}: cannot read connection '{' '.join(group)}'")
            connections.append((plain(group[0]), plain(group[1])))
            index = end + 1
        if index < len(words) and words[index] not in ("+", ";"):
            raise CheckError(f"{self.path}:{number}: cannot read net {lines[0][1]} at '{words[index]}'")
        self.nets[plain(lines[0][1])] = connections


# Kinds

def lef_cells(build):
    """The kit's cell views, and the partitions' and macros' views"""
    platform = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "lef"
    paths = sorted(platform.glob("asap7sc7p5t_*.lef")) + sorted(platform.glob("fake*.lef"))
    if not any(path.name.startswith("asap7sc7p5t_28_R") for path in paths):
        raise CheckError(f"no ASAP7 cell views in {platform} (FLOW_HOME)")
    paths += [Path(build) / level / "final" / f"{level}.lef" for level in LEVELS if level != "llc_slice"]
    for path in paths:
        if not path.exists():
            raise CheckError(f"no LEF {path}")
    return read_lef(paths)


def classify(name, master, cells, synthesized):
    if master not in cells:
        raise CheckError(f"no view of cell {master} ({name})")
    kind = cells[master]["class"]
    subclass = cells[master]["subclass"]
    if kind == "BLOCK":
        return "block"
    if kind == "ENDCAP" or subclass == "WELLTAP":
        return "tap"
    if subclass == "SPACER":
        return "decap" if master.startswith("DECAP") else "filler"
    if subclass in ("TIEHIGH", "TIELOW"):
        return "tie cells"
    if name in synthesized:
        return "synthesized"
    for kind, pattern in ADDED:
        if re.search(pattern, name):
            return kind
    return "other"


# Connections through the buffers that the layout added

class Netlist:
    def __init__(self, layout, cells, kinds):
        self.components = layout.components
        self.kinds = kinds
        self.blocks = {name for name, (master, _) in layout.components.items() if master in LEVELS}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    if layout.ports.get(pin) == "INPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                elif cells[layout.components[inst][0]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    self.driver[net] = (inst, pin)
                    self.outputs[inst].append(net)
                else:
                    self.loads[net].append((inst, pin))
                    self.inputs[inst].append(net)

    def added(self, inst):
        return self.kinds.get(inst) in BUFFER_KINDS

    def source(self, inst):
        """The pin ahead of a buffer and of the buffers before it"""
        seen = set()
        while inst not in seen:
            seen.add(inst)
            nets = self.inputs.get(inst, [])
            if len(nets) != 1 or nets[0] not in self.driver:
                return None
            driver, pin = self.driver[nets[0]]
            if not self.added(driver):
                return driver, pin
            inst = driver
        return None

    def sinks(self, inst):
        """The pins that a buffer reaches, through the buffers after it"""
        found = []
        todo = [inst]
        seen = set()
        while todo:
            inst = todo.pop()
            if inst in seen:
                continue
            seen.add(inst)
            for net in self.outputs.get(inst, []):
                for load, pin in self.loads[net]:
                    if self.added(load):
                        todo.append(load)
                    else:
                        found.append((load, pin))
        return found

    def inner(self, inst):
        return inst != "PIN" and inst not in self.blocks


def unit(name):
    """The unit or register that an instance name gives, such as u_ring or req_id_q"""
    if re.fullmatch(r"_\d+_|[a-z_]+\d+", name):
        return ""
    return re.sub(r"(\[\d+\])+|\$.*$|(?<=[a-z])\d+$", "", name.split(".")[0])


def bus_group(labels):
    for label in labels:
        for group, pattern in BUSES:
            if label and re.search(pattern, label):
                return group
    return next((f"inside {label}" for label in labels if label), "")


def labels(netlist, pins):
    """Ports and partition pins first, then the units of the other cells"""
    return ([base(pin) for inst, pin in pins if not netlist.inner(inst)]
            + [unit(inst) for inst, _ in pins if netlist.inner(inst)])


def nearest_group(netlist, sinks, source, depth=6):
    """The bus of the named cell, port or pin nearest a buffer's ends, for
    buffers between cells that synthesis left without names"""
    ahead = {inst for inst, _ in sinks if netlist.inner(inst)}
    behind = {source[0]} if source and netlist.inner(source[0]) else set()
    seen = ahead | behind
    for _ in range(depth):
        reached = [load for inst in sorted(ahead) for net in netlist.outputs.get(inst, [])
                   for load in netlist.loads[net]]
        drivers = [netlist.driver[net] for inst in sorted(behind) for net in netlist.inputs.get(inst, [])
                   if net in netlist.driver]
        group = bus_group(labels(netlist, reached)) or bus_group(labels(netlist, drivers))
        if group:
            return group
        ahead = {inst for inst, _ in reached if netlist.inner(inst)} - seen
        behind = {inst for inst, _ in drivers if netlist.inner(inst)} - seen
        seen |= ahead | behind
    return "unnamed logic"


def bus_of(netlist, sinks, source):
    if sinks and all(pin == "SI" for _, pin in sinks):
        return "scan"
    ends = list(sinks) + ([source] if source else [])
    return bus_group(labels(netlist, ends)) or nearest_group(netlist, sinks, source)


# Counting

def count_level(build, level, cells):
    folder = results(build, level)
    # The final count is that of the stage the level handed off, its timing
    # ECO where it has one (final/stage).
    handed_off = Path(build) / level / "final" / "stage"
    final = f"{handed_off.read_text().strip()}.def" if handed_off.exists() else STAGES["final"]
    paths = [folder / (final if stage == "final" else name) for stage, name in STAGES.items()]
    missing = [path.name for path in paths if not path.exists()]
    if missing:
        raise CheckError(f"{level}: no {', '.join(missing)} in {folder}")
    for earlier, later in zip(paths, paths[1:]):
        if later.stat().st_mtime < earlier.stat().st_mtime:
            raise CheckError(f"{later} is older than {earlier.name}, so left from an earlier run")

    netlist = read_netlist(paths[0], level)
    synthesized = {name for name, _ in netlist}
    stages = {"synthesized": {"kinds": Counter(classify(name, master, cells, synthesized)
                                               for name, master in netlist)}}
    for stage, path in zip(list(STAGES)[1:], paths[1:]):
        layout = Layout(path, level)
        names = {name: classify(name, master, cells, synthesized)
                 for name, (master, _) in layout.components.items()}
        stages[stage] = {"kinds": Counter(names.values()), "layout": layout, "names": names,
                         "gone": sum(1 for name in synthesized if name not in layout.components)}
    return stages


def logic(kinds):
    return sum(count for kind, count in kinds.items() if kind in KINDS)


def buffers_by_bus(netlist, names):
    table = defaultdict(Counter)
    for inst, kind in names.items():
        if kind in BUFFER_KINDS:
            table[bus_of(netlist, netlist.sinks(inst), netlist.source(inst))][kind] += 1
    return table


def findings(stage, netlist, cells):
    """Cells that the function may do without, and those that a margin or a
    budget asks for"""
    layout = stage["layout"]
    names = stage["names"]
    buffers = [inst for inst, kind in names.items() if kind in BUFFER_KINDS]
    sources = {inst: netlist.source(inst) for inst in buffers}
    sinks = {inst: netlist.sinks(inst) for inst in buffers}
    found = {}

    # A tie cell may tie several cells once the layout shares it, so the
    # extra ones are counted by the cell that they tie.
    ties = [inst for inst, kind in names.items() if kind == "tie cells"]
    tied = defaultdict(set)
    idle = 0
    for inst in ties:
        loads = [load for net in netlist.outputs.get(inst, []) for load, _ in netlist.loads[net]]
        idle += not loads
        for load in loads:
            tied[(cells[layout.components[inst][0]]["subclass"], load)].add(inst)
    found["tie cells beyond one of each kind for each cell they tie"] = idle + sum(len(drivers) - 1
                                                                               for drivers in tied.values())
    found["registers with a tied data input and no asynchronous set or reset"] = len({
        load for inst in ties for net in netlist.outputs.get(inst, []) for load, pin in netlist.loads[net]
        if pin == "D" and netlist.inner(load) and "CLK" in cells[layout.components[load][0]]["pins"]
        and not {"SETN", "RESETN"} & set(cells[layout.components[load][0]]["pins"])})
    found["buffers whose output reaches no cell or port"] = sum(1 for inst in buffers if not sinks[inst])
    found["buffers on a tied net"] = sum(1 for inst in buffers if sources[inst]
                                         and names.get(sources[inst][0]) == "tie cells")

    pairs = 0
    for inst in buffers:
        loads = [load for net in netlist.outputs.get(inst, []) for load, _ in netlist.loads[net]]
        if names[inst] == "hold buffers" or len(loads) != 1 or names.get(loads[0]) not in BUFFER_KINDS[:2]:
            continue
        (x0, y0), (x1, y1) = layout.components[inst][1], layout.components[loads[0]][1]
        if math.hypot(x1 - x0, y1 - y0) / layout.dbu < NEAR_UM:
            pairs += 1
    found[f"repeaters that drive one repeater alone, within {NEAR_UM:g} um"] = pairs

    def behind_port(source):
        if not source or source[0] == "PIN":
            return bool(source)
        master = layout.components[source[0]][0]
        if names.get(source[0]) != "synthesized" or "CLK" in cells[master]["pins"]:
            return False
        for net in netlist.inputs.get(source[0], []):
            driver = netlist.driver.get(net)
            if driver and netlist.added(driver[0]):
                driver = netlist.source(driver[0])
            if driver and driver[0] == "PIN":
                return True
        return False

    hold = [inst for inst in buffers if names[inst] == "hold buffers"]
    found["hold buffers behind an input port, at most one gate away"] = sum(1 for inst in hold
                                                                          if behind_port(sources[inst]))
    found["hold buffers to scan inputs alone"] = sum(1 for inst in hold
                                                     if sinks[inst] and all(pin == "SI" for _, pin in sinks[inst]))
    found["scan enable tree buffers"] = sum(1 for inst in names if inst.startswith("scan_enable_"))
    return found


# Tables

def number(value):
    return f"{value:,}"


def text_table(rows, header, left=1):
    """A plain table: the first LEFT columns flush left, the others flush right"""
    widths = [max(len(str(row[i])) for row in [header, *rows]) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) if i < left else str(cell).rjust(width)
                       for i, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in [header, *rows]]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def rst_table(rows, header):
    widths = [max(len(str(row[i])) for row in [header, *rows]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(header), rule, *[line(row) for row in rows], rule])


def by_stage(counts):
    rows = []
    totals = Counter()
    for level, copies in LEVELS.items():
        values = [logic(counts[level][stage]["kinds"]) for stage in STAGES]
        rows.append([f"{level} (x{copies})" if copies > 1 else level, *[number(value) for value in values]])
        for stage, value in zip(STAGES, values):
            totals[stage] += copies * value
    rows.append(["slice", *[number(totals[stage]) for stage in STAGES]])
    for kind in ("tap", "filler", "decap"):
        values = [sum(copies * counts[level][stage]["kinds"][kind] for level, copies in LEVELS.items())
                  for stage in list(STAGES)[1:]]
        rows.append([f"slice, {kind} cells", "", *[number(value) for value in values]])
    return text_table(rows, ["Level", *STAGES])


def by_kind(stages):
    rows = [[kind, *[number(stages[stage]["kinds"][kind]) for stage in STAGES]]
            for kind in KINDS if any(stages[stage]["kinds"][kind] for stage in STAGES)]
    rows.append(["logic cells", *[number(logic(stages[stage]["kinds"])) for stage in STAGES]])
    rows.append(["synthesized cells gone", "", *[number(stages[stage]["gone"]) for stage in list(STAGES)[1:]]])
    return text_table(rows, ["Kind", *STAGES])


def by_bus(buses):
    rows = [[group, *[number(buses[group][kind]) for kind in BUFFER_KINDS], number(sum(buses[group].values()))]
            for group in sorted(buses, key=lambda group: -sum(buses[group].values()))]
    rows.append(["all", *[number(sum(counts[kind] for counts in buses.values())) for kind in BUFFER_KINDS],
                 number(sum(sum(counts.values()) for counts in buses.values()))])
    return text_table(rows, ["Bus", *BUFFER_KINDS, "all"])


def plan_tables(counts, cells):
    """The plan's short tables: counts by stage, and the final cell area"""
    columns = ("synthesized", "placed", "clock tree", "final")
    rows = []
    totals = Counter()
    for level, copies in LEVELS.items():
        values = [logic(counts[level][stage]["kinds"]) for stage in columns]
        values.append(counts[level]["final"]["kinds"]["tap"])
        rows.append([f"``{level}``" + (" each" if copies > 1 else ""), *[number(value) for value in values]])
        for index, value in enumerate(values):
            totals[index] += copies * value
    rows.append(["slice", *[number(totals[index]) for index in range(len(columns) + 1)]])
    stages = rst_table(rows, ["Level", "Synthesized", "Placed", "Clock tree", "Final", "Tap cells"])

    rows = []
    for level in LEVELS:
        final = counts[level]["final"]
        sizes = [cells[master]["size"] for name, (master, _) in final["layout"].components.items()
                 if final["names"][name] in KINDS]
        area = sum(width * height for width, height in sizes)
        rows.append([f"``{level}``", number(len(sizes)), f"{area:,.0f}", f"{area / len(sizes):.3f}"])
    area = rst_table(rows, ["Level", "Final cells", "Cell area (um2)", "Average (um2)"])
    return stages, area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(PROJECT / "build"), help="folder of the levels' flow runs")
    parser.add_argument("--rst", help="also write the plan's short tables into this folder")
    arguments = parser.parse_args()

    try:
        cells = lef_cells(arguments.build)
        counts = {level: count_level(arguments.build, level, cells) for level in LEVELS}
        print("Cells by level and stage: logic and tie cells, without tap, filler and decap cells, macros")
        print("and partitions. The slice counts four banks.")
        print()
        print(by_stage(counts))

        found = {}
        for level in LEVELS:
            final = counts[level]["final"]
            netlist = Netlist(final["layout"], cells, final["names"])
            print()
            print(f"{level}: cells by kind")
            print(by_kind(counts[level]))
            print()
            print(f"{level}: buffers by bus, final")
            print(by_bus(buffers_by_bus(netlist, final["names"])))
            found[level] = findings(final, netlist, cells)

        print()
        print("Cells that the function may do without, and those that a margin or a budget asks for, final")
        print(text_table([[item, *[number(found[level][item]) for level in LEVELS]] for item in found["llc_slice"]],
                         ["Item", *LEVELS]))

        if arguments.rst:
            folder = Path(arguments.rst)
            folder.mkdir(parents=True, exist_ok=True)
            stages, area = plan_tables(counts, cells)
            (folder / "cells_by_stage.rst").write_text(stages + "\n")
            (folder / "cell_area.rst").write_text(area + "\n")
    except CheckError as error:
        print(f"FAIL cell count: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
