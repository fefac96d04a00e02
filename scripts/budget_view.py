#!/usr/bin/env python3
"""Budget view of a partition for the top's layout

A partition's timing view gives the top the time that the partition really
spends behind each port, so the top's own repair is free to use whatever a
partition leaves over and may overrun the share that doc/budgets.rst gives
the top. The budget view takes that freedom away: each arc of the view moves
by the partition's own slack against its budget on that arc, as written in
the session that wrote the view, so that the top sees the partition as
spending exactly its share on every arc.

The view keeps a port's arcs apart by related pin and by the port's edge, and
the slack table does the same. Each arc has a setup part and a hold part:

* an input's setup (and recovery) constraints rise by the setup slack of the
  same edge, and its hold (and removal) constraints by the hold slack;
* an output has two clock-to-output arcs per related pin, the later one for
  setup and the earlier one for hold. The later one rises by the setup slack
  of the output's edge, and the earlier one falls by the hold slack, to no
  less than 0 (the script prints how many values were held at 0, since there
  the view is kinder than the budget). An output with one arc only moves it
  as the corner's own part: setup at the slow corner, hold at the fast one.

A negative or infinite slack moves nothing: the top then sees the
partition's real timing there. Transition tables never move. The top's
sign-off, flat timing and hand-off read the real views.

    budget_view.py --corner slow|fast VIEW SLACKS OUT

VIEW is the view, SLACKS the table of port slacks that write_views.tcl
wrote in the same session, OUT the budget view. An arc to move with no row
in the table, a row that cannot be read, a table that names a port or clock
pin that the view lacks, or a view whose arcs cannot be sorted into setup and
hold parts, stops the script.
"""

import argparse
import math
import re
import sys
from pathlib import Path

INFINITE = {"INF", "inf", "Inf", "1e+30", "1e30"}
CORNER_PART = {"slow": "setup", "fast": "hold"}
COLUMNS = ["port", "direction", "related_pin", "edge", "slack_max", "slack_min"]
INPUT_PARTS = {"setup": "setup", "recovery": "setup", "hold": "hold", "removal": "hold"}
CLOCKED_OUTPUT = {"rising_edge", "falling_edge"}
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')


class ViewError(Exception):
    pass


def read_slacks(path):
    slacks = {}
    header_seen = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "port":
            if fields != COLUMNS:
                raise ViewError(f"{path}:{number}: the columns are not {' '.join(COLUMNS)}")
            header_seen = True
            continue
        if not header_seen or len(fields) != len(COLUMNS):
            raise ViewError(f"{path}:{number}: cannot read '{line}'")
        port, direction, related_pin, edge, slack_max, slack_min = fields
        if edge not in ("rise", "fall"):
            raise ViewError(f"{path}:{number}: edge '{edge}' is neither rise nor fall")
        row = {"direction": direction}
        for name, text in (("setup", slack_max), ("hold", slack_min)):
            if text in INFINITE:
                row[name] = None
                continue
            try:
                value = float(text)
            except ValueError:
                raise ViewError(f"{path}:{number}: cannot read the slack '{text}'") from None
            if not math.isfinite(value):
                raise ViewError(f"{path}:{number}: cannot read the slack '{text}'")
            row[name] = value
        key = (port, related_pin, edge)
        if key in slacks:
            raise ViewError(f"{path}:{number}: a second row for {port} against {related_pin}, {edge}")
        slacks[key] = row
    if not slacks:
        raise ViewError(f"{path}: no port")
    return slacks


def first_value(text):
    match = re.search(r'"\s*([-\d.eE+]+)', text)
    return float(match.group(1)) if match else None


def read_view(lines):
    """The view's timing groups, each with its pin, direction, related pin,
    type and tables (kind: list of the line numbers of its values)"""
    frames = []
    timings = []
    pins = set()
    table = None
    in_values = False
    for number, line in enumerate(lines):
        stripped = line.strip()
        opened = GROUP.match(stripped) if "{" in stripped else None
        if opened:
            kind, name = opened.groups()
            frame = {"kind": kind, "name": name, "direction": None}
            if kind == "pin":
                pins.add(name)
            if kind == "timing":
                pin_frame = next((f for f in reversed(frames) if f["kind"] == "pin"), None)
                bus_frame = next((f for f in reversed(frames) if f["kind"] == "bus"), None)
                if pin_frame is not None:
                    frame["timing"] = {"pin": pin_frame, "bus": bus_frame, "related_pin": None, "type": None,
                                       "tables": {}}
                    timings.append(frame["timing"])
            if kind in EDGES and frames and "timing" in frames[-1]:
                table = frame["table"] = []
                frames[-1]["timing"]["tables"].setdefault(kind, []).append(table)
            frames.append(frame)
        elif frames and ":" in stripped and not in_values:
            attribute, _, value = stripped.partition(":")
            attribute, value = attribute.strip(), value.strip(' ;"')
            if attribute == "direction":
                frames[-1]["direction"] = value
            elif attribute == "related_pin" and "timing" in frames[-1]:
                frames[-1]["timing"]["related_pin"] = value
            elif attribute == "timing_type" and "timing" in frames[-1]:
                frames[-1]["timing"]["type"] = value
        if table is not None and ("values(" in stripped or in_values):
            table.append(number)
            in_values = ");" not in stripped
        for _ in range(line.count("}")):
            if not frames:
                raise ViewError(f"line {number + 1}: a brace closes no group")
            if "table" in frames.pop():
                table = None
    if frames:
        raise ViewError(f"the view's braces do not balance ({len(frames)} groups open)")
    return timings, pins


def pin_direction(timing):
    # A bus member without a direction of its own takes its bus's.
    if timing["pin"]["direction"]:
        return timing["pin"]["direction"]
    return timing["bus"]["direction"] if timing["bus"] else None


def parts(lines, timings, corner):
    """(timing, part) for every arc that a budget applies to, part being
    setup or hold, and per table kind for the outputs' clock-to-output arcs"""
    moved = []
    outputs = {}
    for timing in timings:
        direction = pin_direction(timing)
        kind = (timing["type"] or "").split("_")[0]
        if direction == "input" and kind in INPUT_PARTS:
            moved.append((timing, {table: INPUT_PARTS[kind] for table in ("rise_constraint", "fall_constraint")}))
        elif direction == "output" and timing["type"] in CLOCKED_OUTPUT:
            key = (timing["pin"]["name"], timing["related_pin"], timing["type"])
            outputs.setdefault(key, []).append(timing)
    for key, arcs in outputs.items():
        if len(arcs) == 1:
            moved.append((arcs[0], {table: CORNER_PART[corner] for table in ("cell_rise", "cell_fall")}))
            continue
        if len(arcs) > 2:
            raise ViewError(f"{key[0]} has {len(arcs)} {key[2]} arcs from {key[1]}, not one or two")
        roles = [{}, {}]
        for table in ("cell_rise", "cell_fall"):
            firsts = []
            for arc in arcs:
                lists = arc["tables"].get(table)
                if not lists or len(lists) != 1 or not lists[0]:
                    raise ViewError(f"{key[0]}: a {key[2]} arc from {key[1]} has no single {table} table")
                firsts.append(first_value(lines[lists[0][0]]))
            if None in firsts:
                raise ViewError(f"{key[0]}: cannot read the first {table} value")
            early = 0 if firsts[0] <= firsts[1] else 1
            roles[early][table] = "hold"
            roles[1 - early][table] = "setup"
        moved += [(arcs[0], roles[0]), (arcs[1], roles[1])]
    return moved


def shift_values(text, amount):
    """The numbers of one values(...) line, each moved by amount, and how
    many of them a downward move would have taken below 0 and were held at 0"""
    clamped = 0

    def moved(match):
        nonlocal clamped
        numbers = []
        for item in match.group(1).split(","):
            value = float(item) + amount
            if value < 0 and amount < 0:
                clamped += 1
                value = 0.0
            numbers.append(f"{value:.2f}")
        return '"' + ",".join(numbers) + '"'
    return re.sub(r'"([^"]*)"', moved, text), clamped


def budget_view(lines, slacks, corner):
    """The view's lines with the arcs moved, a count of moved tables by
    direction and part, and the number of values held at 0"""
    timings, pins = read_view(lines)
    unknown = sorted({port for port, _, _ in slacks} - pins)
    if unknown:
        raise ViewError(f"the slack table names ports that the view lacks: {' '.join(unknown[:5])}")
    unknown = sorted({related for _, related, _ in slacks} - pins)
    if unknown:
        raise ViewError(f"the slack table names clock pins that the view lacks: {' '.join(unknown[:5])}")
    out = list(lines)
    counts = {}
    clamped = 0
    for timing, roles in parts(lines, timings, corner):
        port = timing["pin"]["name"]
        direction = pin_direction(timing)
        for table, part in roles.items():
            for numbers in timing["tables"].get(table, []):
                key = (port, timing["related_pin"], EDGES[table])
                if key not in slacks:
                    raise ViewError(f"port {port} has a {table} arc from {key[1]} to move and no slack")
                slack = slacks[key][part]
                if slack is None or slack <= 0:
                    continue
                amount = -slack if direction == "output" and part == "hold" else slack
                for number in numbers:
                    out[number], held = shift_values(out[number], amount)
                    clamped += held
                counts[(direction, part)] = counts.get((direction, part), 0) + 1
    if not counts:
        raise ViewError("no arc was moved")
    return out, counts, clamped


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--corner", choices=sorted(CORNER_PART), required=True)
    parser.add_argument("view")
    parser.add_argument("slacks")
    parser.add_argument("out")
    args = parser.parse_args()
    try:
        lines = Path(args.view).read_text().splitlines()
        slacks = read_slacks(args.slacks)
        out, counts, clamped = budget_view(lines, slacks, args.corner)
    except (OSError, ViewError) as error:
        print(f"FAIL budget view of {args.view}: {error}")
        return 1
    header = (f"/* Budget view for the top's layout, written by scripts/budget_view.py from "
              f"{Path(args.view).name} and {Path(args.slacks).name}: each arc moved by its own slack */")
    Path(args.out).write_text(header + "\n" + "\n".join(out) + "\n")
    moved = ", ".join(f"{count} {part} tables of {direction}s" for (direction, part), count in sorted(counts.items()))
    print(f"{Path(args.out).name}: {moved}; {clamped} values held at 0 where the move would take them below")
    return 0


if __name__ == "__main__":
    sys.exit(main())
