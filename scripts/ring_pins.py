#!/usr/bin/env python3
"""Ring pins of the slice's abstract: every ring_in bit on the west edge must meet its ring_out
bit on the east edge at the same height and on the same layer, so that slices join by abutment"""

import argparse
import re
import sys
from pathlib import Path

TABLE_START = ".. ring pin table start"
TABLE_END = ".. ring pin table end"


class LefError(Exception):
    """An abstract that cannot be read"""


def read_abstract(path):
    """Size of the macro and the shapes of each pin, in nm: {name: [(layer, x0, y0, x1, y1)]}"""
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise LefError(f"{path}: no SIZE")
    width, height = (round(1000 * float(value)) for value in size.groups())

    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        shapes = []
        layer = None
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        for line in body.splitlines():
            layer_line = re.match(r"\s*LAYER\s+(\S+)", line)
            if layer_line:
                layer = layer_line.group(1)
                continue
            rect = re.match(r"\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", line)
            if rect:
                if layer is None:
                    raise LefError(f"{path}: pin {name} has a RECT before any LAYER")
                x0, y0, x1, y1 = (round(1000 * float(value)) for value in rect.groups())
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        pins[name] = {"direction": direction.group(1) if direction else "", "use": use.group(1) if use else "SIGNAL",
                      "shapes": shapes}
    if not pins:
        raise LefError(f"{path}: no PIN")
    return width, height, pins


def ring_pairs(pins):
    """{suffix: (west name, east name)} for every ring_in_* and ring_out_* pin, by the rest of the name"""
    pairs = {}
    for name in pins:
        match = re.match(r"ring_(in|out)_(.+)$", name)
        if match:
            side, suffix = match.groups()
            west, east = pairs.get(suffix, (None, None))
            pairs[suffix] = (name, east) if side == "in" else (west, name)
    return pairs


def bit_order(suffix):
    """ring_in_data[12] sorts by bus, then by bit"""
    match = re.match(r"(.*?)\[(\d+)\]$", suffix)
    return (match.group(1), int(match.group(2))) if match else (suffix, -1)


def edge_shape(name, pin, edge, width):
    """The one shape of a pin that touches the given die edge"""
    touching = [shape for shape in pin["shapes"]
                if (edge == "west" and shape[1] == 0) or (edge == "east" and shape[3] == width)]
    if len(touching) != 1:
        raise ValueError(f"{name} has {len(touching)} shapes on the {edge} edge, not 1")
    return touching[0]


def check(width, height, pins):
    """Faults, one line each, and the table rows of the pairs that line up"""
    faults, rows = [], []
    pairs = ring_pairs(pins)
    if not pairs:
        return ["no ring_in_* or ring_out_* pins"], rows
    buses = {}
    for suffix in pairs:
        bus, bit = bit_order(suffix)
        if bit >= 0:
            buses.setdefault(bus, set()).add(bit)
    for bus, bits in sorted(buses.items()):
        for bit in sorted(set(range(max(bits) + 1)) - bits):
            faults.append(f"ring_in_{bus}[{bit}] and ring_out_{bus}[{bit}] are missing")

    # Any other signal pin on the west or east edge would meet the neighbour's metal.
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND") or name.startswith(("ring_in_", "ring_out_")):
            continue
        for shape in pin["shapes"]:
            if shape[1] == 0 or shape[3] == width:
                faults.append(f"{name} stands on the {'west' if shape[1] == 0 else 'east'} edge among the ring pins")
                break

    for suffix in sorted(pairs, key=bit_order):
        west, east = pairs[suffix]
        if west is None or east is None:
            faults.append(f"ring_{'in' if west is None else 'out'}_{suffix} is missing")
            continue
        if pins[west]["direction"] != "INPUT" or pins[east]["direction"] != "OUTPUT":
            faults.append(f"{west} is {pins[west]['direction'] or 'without direction'} and "
                          f"{east} is {pins[east]['direction'] or 'without direction'}, not INPUT and OUTPUT")
        try:
            west_shape = edge_shape(west, pins[west], "west", width)
            east_shape = edge_shape(east, pins[east], "east", width)
        except ValueError as error:
            faults.append(str(error))
            continue
        if west_shape[0] != east_shape[0]:
            faults.append(f"{west} is on {west_shape[0]} and {east} on {east_shape[0]}")
        if (west_shape[2], west_shape[4]) != (east_shape[2], east_shape[4]):
            faults.append(f"{west} spans y {west_shape[2] / 1000:.3f} to {west_shape[4] / 1000:.3f} um "
                          f"and {east} {east_shape[2] / 1000:.3f} to {east_shape[4] / 1000:.3f} um")
        rows.append((west, west_shape, east, east_shape))
    return faults, rows


def depth(shape, height):
    """Height of a shape's centre below the die's top edge, in um"""
    return (height - (shape[2] + shape[4]) / 2) / 1000


def table(rows, height, source):
    header = ("West pin", "Layer", "Height (um)", "East pin", "Layer", "Height (um)")
    body = [(f"``{west}``", west_shape[0], f"{depth(west_shape, height):.3f}",
             f"``{east}``", east_shape[0], f"{depth(east_shape, height):.3f}")
            for west, west_shape, east, east_shape in rows]
    widths = [max(len(row[column]) for row in [header, *body]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return "\n".join([
        TABLE_START,
        "",
        f"The table below is generated by ``scripts/ring_pins.py`` from ``{source}``",
        "(``make ring-pin-table``). Heights are those of each pin's centre below the die's top edge.",
        "",
        rule, line(header), rule, *[line(row) for row in body], rule,
        "",
        TABLE_END,
    ])


def write_table(document, text):
    content = Path(document).read_text()
    start, end = content.find(TABLE_START), content.find(TABLE_END)
    if start < 0 or end < start:
        raise LefError(f"{document}: no '{TABLE_START}' and '{TABLE_END}' lines to put the table between")
    Path(document).write_text(content[:start] + text + content[end + len(TABLE_END):])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract of the slice (llc_slice.lef)")
    parser.add_argument("--table", metavar="DOCUMENT", help="write the pin table into this document")
    parser.add_argument("--source", help="name of the abstract as the table cites it")
    arguments = parser.parse_args()

    try:
        width, height, pins = read_abstract(arguments.lef)
    except (OSError, LefError) as error:
        print(f"ring pins: cannot read the abstract: {error}")
        return 2

    faults, rows = check(width, height, pins)
    for fault in faults:
        print(f"ring pins: {fault}")
    if faults:
        print(f"FAIL ring pins: {len(faults)} faults in {arguments.lef}")
        return 1
    print(f"PASS ring pins: {len(rows)} pairs line up across the {width / 1000:.3f} um die in {arguments.lef}")

    if arguments.table:
        try:
            write_table(arguments.table, table(rows, height, arguments.source or arguments.lef))
        except (OSError, LefError) as error:
            print(f"ring pins: cannot write the table: {error}")
            return 2
        print(f"ring pins: table of {len(rows)} pairs written to {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
