#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level"""

import argparse
import re
import sys
from fnmatch import fnmatch

from layout import (CheckError, Layout, cell_lefs, channels, flow_settings, numbers, placed_def,
                    read_chains, read_lef, results_dir, transform, utilization)

# Utilization may stray two points from the floorplan's target, because the
# target counts the synthesized cells and placement adds repair buffers and
# upsizes cells on top of them.
UTILIZATION_TOLERANCE = 0.02
CHAIN_LIMIT = 400
PLAIN_CHANNEL_LIMIT = 12.0

TARGETS = {
    "llc_bank": {
        "utilization": 0.54, "max_layer": "M6", "supply_layer": "M6",
        "sides": {
            "south": ["clk", "rst_n", "cmd_*", "sts_*", "bresp_*", "wbus_*"],
            "north": ["scan_*", "mbist_en", "bist_*"]}},
    "llc_ctrl": {
        "utilization": 0.52, "max_layer": "M6", "supply_layer": "M6",
        "sides": {
            "south": ["clk", "rst_n", "req_*", "rsp_credit", "wbuf_*"],
            "north": ["cmd_*", "sts_*", "qry_*", "ready", "err_*", "pred_drops*", "mbist_en", "bist_*",
                      "scan_*"]}},
    "llc_slice": {
        "utilization": None, "max_layer": "M7", "supply_layer": None,
        "sides": {
            "south": ["clk", "rst_n", "req_*", "wdat_*", "rsp_*"],
            "north": ["qry_*", "cfg_*", "mbist_en", "scan_*"],
            "west": ["ring_in_data*"],
            "east": ["ring_out_data*"]}},
}

# Partition ports that carry the top's chains 0 to 73
PARTITION_CHAINS = [(f"u_bank{i // 16}", i % 16) for i in range(64)] + [("u_ctrl", i) for i in range(10)]

BUFFERS = re.compile(r"^(BUF|HB|INV)")
CLOCK_GATES = re.compile(r"^ICG")
REGISTERS = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")

failures = []


def report(ok, text):
    print(f"  {'ok  ' if ok else 'FAIL'} {text}")
    if not ok:
        failures.append(text)


def port_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def side_of(layout, shapes):
    x0, y0, x1, y1 = layout.die
    sides = set()
    for _, sx0, sy0, sx1, sy1 in shapes:
        if abs(sy0 - y0) < 1e-3:
            sides.add("south")
        if abs(sy1 - y1) < 1e-3:
            sides.add("north")
        if abs(sx0 - x0) < 1e-3:
            sides.add("west")
        if abs(sx1 - x1) < 1e-3:
            sides.add("east")
    return sides


def check_utilization(layout, cells, core, target):
    ratio, logic, macros, core_area = utilization(layout, cells, core)
    print(f"Utilization: standard cells {logic:.0f} um2 (no tap, fill or decap cells) plus macros "
          f"{macros:.0f} um2 over the core's {core_area:.0f} um2")
    if target is None:
        print(f"  --   {100 * ratio:.1f}%, no target at this level")
        return
    report(abs(ratio - target) <= UTILIZATION_TOLERANCE,
           f"{100 * ratio:.1f}% against {100 * target:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f}")


def check_keepouts(layout, cells, halo_x, halo_y):
    print(f"Keep-outs: no standard cell within {halo_x} um (x) and {halo_y} um (y) of a macro")
    macros = [name for name, c in layout.components.items() if cells[c["master"]]["class"] == "BLOCK"]
    inside = []
    for name in macros:
        mx0, my0, mx1, my1 = layout.box(name, cells)
        hx0, hy0, hx1, hy1 = mx0 - halo_x, my0 - halo_y, mx1 + halo_x, my1 + halo_y
        for other, component in layout.components.items():
            if other in macros or component["location"] is None:
                continue
            cx0, cy0, cx1, cy1 = layout.box(other, cells)
            if cx0 < hx1 - 1e-6 and cx1 > hx0 + 1e-6 and cy0 < hy1 - 1e-6 and cy1 > hy0 + 1e-6:
                inside.append(f"{other} in the halo of {name}")
    report(not inside, f"{len(macros)} macros, {len(inside)} cells inside a halo"
           + "".join(f"\n         {line}" for line in inside[:5]))


def check_pin_sides(layout, sides):
    print("Pin sides: " + "; ".join(f"{side} {' '.join(patterns)}" for side, patterns in sides.items()))
    wrong = []
    counts = dict.fromkeys(sides, 0)
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        expected = [side for side, patterns in sides.items() if any(fnmatch(name, p) for p in patterns)]
        actual = side_of(layout, pin["shapes"])
        if len(expected) != 1:
            wrong.append(f"{name} has no single side in the targets")
        elif actual != {expected[0]}:
            wrong.append(f"{name} on {' and '.join(sorted(actual)) or 'no edge'}, not {expected[0]}")
        else:
            counts[expected[0]] += 1
    report(not wrong, ", ".join(f"{count} {side}" for side, count in counts.items())
           + f", {len(wrong)} misplaced" + "".join(f"\n         {line}" for line in wrong[:5]))


def check_ring(layout):
    print("Ring pins: ring_in_data[i] on the west and ring_out_data[i] on the east at one height")
    heights = {}
    for name, pin in layout.pins.items():
        if name.startswith(("ring_in_data", "ring_out_data")):
            y = (pin["shapes"][0][2] + pin["shapes"][0][4]) / 2
            heights.setdefault(port_index(name), {})[name.split("[")[0]] = y
    unequal = [bit for bit, pair in heights.items() if len(pair) != 2 or abs(pair["ring_in_data"] - pair["ring_out_data"]) > 1e-3]
    order = [heights[bit].get("ring_in_data", 0) for bit in sorted(heights)]
    monotonic = all(a > b for a, b in zip(order, order[1:])) or all(a < b for a, b in zip(order, order[1:]))
    report(bool(heights) and not unequal and monotonic,
           f"{len(heights)} bits, {len(unequal)} at unequal heights, bit order {'kept' if monotonic else 'broken'}")


def check_orientation(layout, cells, core):
    """A macro with its pins on one edge faces them to open core, and any other stands in R0."""
    print("Macro orientation: pins on one edge face open core (2 um beyond the edge, inside the core, "
          "clear of macros); others unturned")
    macros = {name: layout.box(name, cells) for name, c in layout.components.items()
              if cells[c["master"]]["class"] == "BLOCK"}
    wrong = []
    for name, (x0, y0, x1, y1) in macros.items():
        component = layout.components[name]
        cell = cells[component["master"]]
        width, height = cell["size"]
        edges = set()
        for pin in cell["pins"].values():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for _, px0, py0, px1, py1 in pin["rects"]:
                edges.add("left" if px0 < 1e-3 else "right" if px1 > width - 1e-3 else
                          "bottom" if py0 < 1e-3 else "top" if py1 > height - 1e-3 else "inside")
        if len(edges) != 1 or "inside" in edges:
            if component["orient"] != "N":
                wrong.append(f"{name} ({component['master']}, pins on several edges) is {component['orient']}, not N")
            continue

        edge = edges.pop()
        middle = {"left": (0, height / 2), "right": (width, height / 2),
                  "bottom": (width / 2, 0), "top": (width / 2, height)}[edge]
        mx, my = transform(*middle, component["orient"], width, height)
        mx, my = x0 + mx, y0 + my
        depth = 2.0
        if abs(mx - x0) < 1e-6:
            strip, facing = (x0 - depth, y0, x0, y1), "west"
        elif abs(mx - x1) < 1e-6:
            strip, facing = (x1, y0, x1 + depth, y1), "east"
        elif abs(my - y0) < 1e-6:
            strip, facing = (x0, y0 - depth, x1, y0), "south"
        else:
            strip, facing = (x0, y1, x1, y1 + depth), "north"
        inside_core = (strip[0] >= core[0] - 1e-6 and strip[1] >= core[1] - 1e-6
                       and strip[2] <= core[2] + 1e-6 and strip[3] <= core[3] + 1e-6)
        blocked = [other for other, (ox0, oy0, ox1, oy1) in macros.items() if other != name
                   and ox0 < strip[2] - 1e-6 and ox1 > strip[0] + 1e-6 and oy0 < strip[3] - 1e-6 and oy1 > strip[1] + 1e-6]
        if not inside_core or blocked:
            wrong.append(f"{name} ({component['orient']}) faces its pins {facing} onto "
                         + (f"{blocked[0]}" if blocked else "the core's edge"))
    report(not wrong, f"{len(macros)} macros, {len(wrong)} turned wrong" + "".join(f"\n         {line}" for line in wrong[:5]))


def trace_back(layout, connectivity, net):
    """Driver of a net through buffers and inverters, and the inversions on the way"""
    net_of, driver = connectivity
    inversions = 0
    for _ in range(64):
        source = driver.get(net)
        if source is None or source[0] == "PIN":
            return source, inversions
        master = layout.components[source[0]]["master"]
        if not BUFFERS.match(master):
            return source, inversions
        inversions += master.startswith("INV")
        net = net_of.get((source[0], "A"))
    return None, inversions


def clock_port(layout, connectivity, inst):
    net_of, _ = connectivity
    net = net_of.get((inst, "CLK"))
    for _ in range(64):
        source, _ = trace_back(layout, connectivity, net)
        if source is None or source[0] == "PIN":
            return source[1] if source else None
        if not CLOCK_GATES.match(layout.components[source[0]]["master"]):
            return None
        net = net_of.get((source[0], "CLK"))
    return None


def check_chains(layout, cells, chains, level):
    print(f"Scan chains: at most {CHAIN_LIMIT} flops, one clock, scan_in[i] through the flops' SI "
          f"and QN to scan_out[i]")
    connectivity = layout.connectivity(cells)
    net_of, _ = connectivity
    ports = sorted(port_index(name) for name in layout.pins if name.startswith("scan_in["))
    broken = []
    seen = {}
    domains = {}

    def source_of(pin_key):
        source, _ = trace_back(layout, connectivity, net_of.get(pin_key))
        return source

    def named(source):
        return "nothing" if source is None else f"port {source[1]}" if source[0] == "PIN" else " ".join(source)

    for index, flops in sorted(chains.items()):
        if len(flops) > CHAIN_LIMIT:
            broken.append(f"chain {index} holds {len(flops)} flops")
        links = []
        previous = ("PIN", f"scan_in[{index}]")
        for position, inst in enumerate(flops):
            if inst not in layout.components:
                links.append(f"chain {index} position {position}: no {inst} in the layout")
                previous = None
                continue
            if inst in seen:
                broken.append(f"{inst} is in chains {seen[inst]} and {index}")
            seen[inst] = index
            if source_of((inst, "SI")) != previous:
                links.append(f"chain {index} position {position}: SI of {inst} comes from "
                             f"{named(source_of((inst, 'SI')))}, not {named(previous)}")
            domains.setdefault(index, set()).add(clock_port(layout, connectivity, inst))
            previous = (inst, "QN")
        if source_of(("PIN", f"scan_out[{index}]")) != previous:
            links.append(f"chain {index}: scan_out[{index}] comes from "
                         f"{named(source_of(('PIN', f'scan_out[{index}]')))}, not {named(previous)}")
        if links:
            broken.append(links[0] + (f", and {len(links) - 1} more links" if len(links) > 1 else ""))
        if len(domains.get(index, ())) != 1 or None in domains.get(index, {None}):
            broken.append(f"chain {index} is clocked from {sorted(map(str, domains.get(index, ())))}")

    # The top's remaining chains run through its partitions.
    partition_chains = 0
    if level == "llc_slice":
        for index, (inst, pin_index) in enumerate(PARTITION_CHAINS):
            if index in chains:
                continue
            inward = source_of((inst, f"scan_in[{pin_index}]"))
            outward = source_of(("PIN", f"scan_out[{index}]"))
            if inward != ("PIN", f"scan_in[{index}]") or outward != (inst, f"scan_out[{pin_index}]"):
                broken.append(f"chain {index} does not pass through {inst} chain {pin_index}")
            partition_chains += 1

    covered = set(chains) | set(range(len(PARTITION_CHAINS)) if partition_chains else set())
    if covered != set(ports):
        broken.append(f"chains {sorted(covered)[:3]}... do not match scan ports 0 to {len(ports) - 1}")

    scan_flops = [name for name, c in layout.components.items() if "SI" in cells[c["master"]]["pins"]]
    loose = [name for name in scan_flops if name not in seen]
    if loose:
        broken.append(f"{len(loose)} scan flops in no chain, such as {loose[0]}")
    other = [name for name, c in layout.components.items()
             if REGISTERS.match(c["master"]) and "SI" not in cells[c["master"]]["pins"]]

    lengths = [len(flops) for flops in chains.values()]
    clocks = sorted({port for ports_used in domains.values() for port in ports_used if port})
    report(not broken, f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {len(seen)} flops, "
           f"clocks {', '.join(clocks)}, {partition_chains} chains through partitions, "
           f"{len(other)} registers without scan" + "".join(f"\n         {line}" for line in broken[:5]))


def check_layers(layout, settings, target):
    print(f"Routing layers: MAX_ROUTING_LAYER {target['max_layer']}"
          + (f", supply pins on {target['supply_layer']} alone" if target["supply_layer"] else ""))
    report(settings["MAX_ROUTING_LAYER"] == target["max_layer"], f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}")
    if not target["supply_layer"]:
        return
    for name, pin in sorted(layout.pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = {}
        for layer, *_ in pin["shapes"]:
            layers[layer] = layers.get(layer, 0) + 1
        report(set(layers) == {target["supply_layer"]},
               f"{name}: " + ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(layers.items())))


def check_channels(layout, cells):
    print(f"Channels: a plain channel (under a placement blockage) between partitions is at most "
          f"{PLAIN_CHANNEL_LIMIT} um wide")
    for channel in channels(layout, cells):
        text = f"{' to '.join(channel['between'])}: {channel['width']:.2f} um, {channel['cells']} cells"
        if channel["plain"]:
            report(channel["width"] <= PLAIN_CHANNEL_LIMIT, text + ", plain")
        else:
            print(f"  --   {text}, open to logic")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path", help="placed DEF (the flow's 3_place.def)")
    parser.add_argument("--chains", help="chain file (the flow's scan_chains.tsv)")
    arguments = parser.parse_args()
    level = arguments.level
    target = TARGETS[level]

    try:
        settings = flow_settings(level, ["CORE_AREA", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y",
                                         "MAX_ROUTING_LAYER", "ADDITIONAL_LEFS"])
        cells = read_lef(cell_lefs(settings))
        layout = Layout(arguments.def_path or placed_def(level))
        core = numbers(settings["CORE_AREA"])
        chains = read_chains(arguments.chains or results_dir(level) / "scan_chains.tsv")
        print(f"{level}: {layout.path} ({len(layout.components)} components, {len(layout.pins)} pins, "
              f"{len(layout.nets)} nets), {len(cells)} cell views, flow/{level}/config.mk")

        missing = sorted({c["master"] for c in layout.components.values() if c["master"] not in cells})
        if missing:
            raise CheckError(f"no view of {', '.join(missing[:5])}")

        check_utilization(layout, cells, core, target["utilization"])
        check_keepouts(layout, cells, float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))
        check_pin_sides(layout, target["sides"])
        if level == "llc_slice":
            check_ring(layout)
            check_channels(layout, cells)
        check_orientation(layout, cells, core)
        check_chains(layout, cells, chains, level)
        check_layers(layout, settings, target)
    except CheckError as error:
        print(f"{level}: cannot check: {error}")
        return 2

    print(f"{level}: {len(failures)} floorplan violations")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
