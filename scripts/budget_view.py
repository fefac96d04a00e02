#!/usr/bin/env python3
"""Budget view of a partition for the top's layout

A partition's timing view gives the top the time that the partition really
spends behind each port, so the top's own repair is free to use whatever a
partition leaves over and may overrun the share that doc/budgets.rst gives
the top. The budget view takes that freedom away: each arc of a port moves by
the slack that the partition has at that port against its budget, in the
session that wrote the view, so that the top sees the partition as spending
exactly its share.

* slow view (setup): an input's setup arcs rise by its setup slack, and an
  output's clock-to-output arcs rise by its setup slack;
* fast view (hold): an input's hold arcs rise by its hold slack, and an
  output's clock-to-output arcs fall by its hold slack, to no less than 0
  (the script prints how many values were held at 0, since there the view
  is kinder than the budget).

A negative slack moves nothing: the top then sees the partition's real
timing there, which is later than its budget, rather than a view that would
give the top the partition's overrun as well.
The top's sign-off, flat timing and hand-off read the real views.

    budget_view.py --corner slow|fast VIEW SLACKS OUT

VIEW is the view, SLACKS the table of port slacks that write_views.tcl
wrote in the same session, OUT the budget view. A port of the view with an
arc to move and no row in the table, a row that cannot be read, or a table
that names a port the view lacks, stops the script.
"""

import argparse
import re
import sys
from pathlib import Path

INFINITE = {"INF", "inf", "1e+30", "1e30"}
MOVED = {
    # corner: {(direction, timing_type): (slack column, tables, sign)}
    "slow": {("input", "setup_rising"): ("slack_max", ("rise_constraint", "fall_constraint"), 1),
             ("output", "rising_edge"): ("slack_max", ("cell_rise", "cell_fall"), 1)},
    "fast": {("input", "hold_rising"): ("slack_min", ("rise_constraint", "fall_constraint"), 1),
             ("output", "rising_edge"): ("slack_min", ("cell_rise", "cell_fall"), -1)},
}


class ViewError(Exception):
    pass


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line or line.startswith("#") or line.startswith("port\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise ViewError(f"{path}:{number}: cannot read '{line}'")
        port, direction, slack_max, slack_min = fields
        row = {"direction": direction}
        for name, text in (("slack_max", slack_max), ("slack_min", slack_min)):
            if text in INFINITE:
                row[name] = None
                continue
            try:
                row[name] = float(text)
            except ValueError:
                raise ViewError(f"{path}:{number}: cannot read the slack '{text}'") from None
        slacks[port] = row
    if not slacks:
        raise ViewError(f"{path}: no port")
    return slacks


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
    """The view's lines with the arcs moved, a count of moved tables by kind,
    and the number of values held at 0"""
    rules = MOVED[corner]
    out = []
    pin = direction = timing_type = table = None
    amount = 0.0
    depth = 0
    pin_depth = timing_depth = table_depth = None
    counts = {}
    clamped = 0
    in_values = False
    for line in lines:
        stripped = line.strip()
        opened = re.match(r'pin\("([^"]+)"\)\s*\{', stripped)
        if opened and pin is None:
            pin, pin_depth, direction = opened.group(1), depth, None
        elif pin is not None and stripped.startswith("direction :"):
            direction = stripped.split(":")[1].strip(" ;")
        elif pin is not None and re.match(r"timing\(\)\s*\{", stripped):
            timing_depth, timing_type = depth, None
        elif timing_depth is not None and stripped.startswith("timing_type :"):
            timing_type = stripped.split(":")[1].strip(" ;")
        table_open = re.match(r"(\w+)\([^)]*\)\s*\{", stripped)
        if timing_depth is not None and table_open and not stripped.startswith("timing("):
            table, table_depth = table_open.group(1), depth
            amount = 0.0
            rule = rules.get((direction, timing_type))
            if rule and table in rule[1]:
                column, _, sign = rule
                if pin not in slacks:
                    raise ViewError(f"port {pin} has an arc to move and no slack")
                slack = slacks[pin][column]
                if slack is not None and slack > 0:
                    amount = sign * slack
                    counts[(direction, timing_type)] = counts.get((direction, timing_type), 0) + 1
        if stripped.startswith("values(") or in_values:
            if amount:
                line, held = shift_values(line, amount)
                clamped += held
            in_values = not stripped.endswith(");")
        out.append(line)
        depth += line.count("{") - line.count("}")
        if table_depth is not None and depth <= table_depth:
            table = table_depth = None
            amount = 0.0
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = timing_type = None
        if pin_depth is not None and depth <= pin_depth:
            pin = pin_depth = direction = None
    if depth != 0:
        raise ViewError(f"the view's braces do not balance ({depth})")
    unknown = sorted(set(slacks) - _pins(lines))
    if unknown:
        raise ViewError(f"the slack table names ports that the view lacks: {' '.join(unknown[:5])}")
    if not counts:
        raise ViewError("no arc was moved")
    return out, counts, clamped


def _pins(lines):
    return {match.group(1) for line in lines for match in [re.search(r'pin\("([^"]+)"\)', line)] if match}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--corner", choices=sorted(MOVED), required=True)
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
              f"{Path(args.view).name} and {Path(args.slacks).name}: each port's arcs moved by its slack */")
    Path(args.out).write_text(header + "\n" + "\n".join(out) + "\n")
    moved = ", ".join(f"{count} {kind} tables of {direction}s" for (direction, kind), count in sorted(counts.items()))
    print(f"{Path(args.out).name}: {moved}; {clamped} values held at 0 where the move would take them below")
    return 0


if __name__ == "__main__":
    sys.exit(main())
