#!/usr/bin/env python3
"""Port budget tables of the budgets document, from the flat timing at the partitions' pins"""

import argparse
import re
import sys
from pathlib import Path

from check_budgets import CORNERS, MODES, PARTITIONS, judge
from layout import PROJECT, CheckError

BEGIN = ".. Tables written by scripts/budget_tables.py, not by hand"
END = ".. End of the written tables"

POINT = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)$")
TIMED = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock \S+ \((?:rise|fall) edge\)|clock network delay \(\w+\)|"
                   r"clock uncertainty|clock reconvergence pessimism|library (?:setup|recovery) time|"
                   r"[v^] input external delay|output external delay|time borrowed from endpoint|"
                   r"clock source latency)$")
TOTAL = re.compile(r"^\s*(-?[\d.]+)\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))$")
CLOCK_END = re.compile(r"^\s*(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)$")
CLOCKED = re.compile(r"^\s+\((?:rising|falling) edge-triggered flip-flop clocked by \S+\)$")
PORT_POINT = re.compile(r"^(\S+) \((?:input|output) port clocked by \S+\)$")
IGNORED = re.compile(r"^(Path Group: .*|Path Type: max|\s*Delay\s+Time\s+Description|-+|\s*|No paths found\.)$")


def read_paths(path):
    """The worst setup path through each pin: {(instance, port): path}"""
    if not path.exists():
        raise CheckError(f"no paths report {path}; make flat-ports writes it")
    found = {}
    key = None
    current = None
    with open(path) as report:
        for number, line in enumerate(report, start=1):
            line = line.rstrip("\n")
            if line.startswith("Port "):
                words = line.split()
                if len(words) != 4:
                    raise CheckError(f"{path}:{number}: cannot read '{line}'")
                key = (words[1], words[2])
                found[key] = []
                continue
            if key is None:
                raise CheckError(f"{path}:{number}: a path before any port line")
            if line.startswith("Startpoint: ") or line.startswith("Endpoint: "):
                side, name = line.split(": ", 1)
                if side == "Startpoint":
                    current = {"start": None, "end": None, "points": [], "slack": None, "arrival": None}
                    found[key].append(current)
                port = PORT_POINT.match(name)
                current["start" if side == "Startpoint" else "end"] = port.group(1) if port else name.split()[0]
                continue
            if CLOCKED.match(line) and current is not None:
                continue
            point = POINT.match(line)
            if point and current is not None:
                if current["arrival"] is None:
                    current["points"].append((point.group(3), float(point.group(2))))
                continue
            total = TOTAL.match(line)
            if total and current is not None:
                if total.group(2) == "data arrival time" and current["arrival"] is None:
                    current["arrival"] = float(total.group(1))
                elif total.group(2).startswith("slack"):
                    current["slack"] = float(total.group(1))
                continue
            if TIMED.match(line) or CLOCK_END.match(line) or IGNORED.match(line):
                continue
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
    for paths in found.values():
        for entry in paths:
            if entry["slack"] is None or not entry["points"]:
                raise CheckError(f"{path}: a path from {entry['start']} ends without points or slack")
    return found


def level_of(pin, instances):
    head = pin.split("/", 1)[0]
    return head if head in instances else "top"


def top_part(entry, pin, direction, instances):
    """The far level of a path, and the time between the pin and that level's edge
    (or the far register itself where the top holds it)"""
    points = entry["points"]
    names = [name for name, _ in points]
    if pin not in names:
        return None
    here = points[names.index(pin)][1]
    if direction == "input":
        far = level_of(entry["start"], instances)
        edge = points[0][1]
        if far != "top":
            for name, time in points:
                if level_of(name, instances) != far:
                    break
                edge = time
        return far, entry["start"], here - edge
    far = level_of(entry["end"], instances)
    edge = entry["arrival"]
    if far != "top":
        for name, time in reversed(points):
            if level_of(name, instances) != far:
                break
            edge = time
    return far, entry["end"], edge - here


def rst_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def ports_label(group):
    return ", ".join(f"``{pattern}``" for pattern in group.patterns)


def far_end(paths, result, direction):
    """Far end of the worst pin's worst setup path, and the top's part of it"""
    figure = result["setup"]
    entries = paths.get((figure.instance, figure.port)) if figure else None
    if not entries:
        return "-"
    worst = min(entries, key=lambda entry: entry["slack"])
    part = top_part(worst, figure.row["cell_pin"], direction, {instance for instance, _ in paths})
    if part is None:
        return "-"
    if part[0] != "top":
        level = f"``{part[0]}``"
    elif re.fullmatch(r"\w+(\[\d+\])?", part[1]):
        level = "top port"
    else:
        level = "top register"
    return f"{level}, {part[2]:.0f} ps"


def margin(value):
    return f"{value:+.0f} ps"


def figure(result, check, value=True):
    found = result[check]
    if found is None:
        return "untimed"
    if not value:
        return margin(found.margin)
    return f"{found.value:.0f} ps ({margin(found.margin)})"


def write_tables(outcome, reports, levels, run, target):
    paths = read_paths(reports / "ports" / "func_slow_paths.rpt")
    lines = [BEGIN, "", f"From the flat timing of {run}, which read these netlists and parasitics:", ""]
    for level, (netlist, parasitics) in levels.items():
        if parasitics["slow"] == parasitics["fast"]:
            lines.append(f"* ``{level}``: ``{netlist}`` with ``{parasitics['slow']}`` at both corners")
        else:
            lines.append(f"* ``{level}``: ``{netlist}`` with ``{parasitics['slow']}`` (SS) "
                         f"and ``{parasitics['fast']}`` (FF)")
    lines.append("")

    for master in PARTITIONS:
        constraints = outcome[("func", "slow", master)][0]
        slow = outcome[("func", "slow", master)][1]
        fast = outcome[("func", "fast", master)][1]
        rows = []
        for group in constraints.groups:
            worst = slow[group.name]["setup"]
            rows.append([ports_label(group), group.direction,
                         f"{group.delay['max']:g} ps ({group.delay['max'] / constraints.period:.2f})",
                         figure(slow[group.name], "setup"), figure(fast[group.name], "setup"),
                         "-" if worst is None else f"``{worst.instance}/{worst.port}``",
                         far_end(paths, slow[group.name], group.direction),
                         figure(slow[group.name], "hold", False), figure(fast[group.name], "hold", False)])
        lines += [f"``{master}`` in ``func``:", ""]
        lines += rst_table(["Ports", "Direction", "Delay (share of the period)", "Used at SS (margin)",
                            "Used at FF (margin)", "Worst pin at SS", "Far end, top's part at SS",
                            "Hold margin at SS", "Hold margin at FF"], rows)

    rows = []
    for mode in MODES:
        for master in PARTITIONS:
            constraints = outcome[(mode, "slow", master)][0]
            row = [f"``{mode}``", f"``{master}``", f"{constraints.period:g} ps"]
            for corner in CORNERS:
                results = outcome[(mode, corner, master)][1].values()
                least = []
                for check in ("setup", "hold"):
                    result = min((result for result in results if result[check]),
                                 key=lambda result: result[check].margin)
                    least.append(f"{check} {margin(result[check].margin)} (``{result['group'].patterns[0]}``)")
                row.append(", ".join(least))
            rows.append(row)
    lines += ["The least margin of each partition in every mode:", ""]
    lines += rst_table(["Mode", "Partition", "Period", "At SS", "At FF"], rows)
    lines.append(END)

    text = target.read_text()
    start = text.find(BEGIN)
    end = text.find(END)
    if start < 0 or end < start:
        raise CheckError(f"{target} has no place for the tables ('{BEGIN}' to '{END}')")
    target.write_text(text[:start] + "\n".join(lines) + text[end + len(END):])


def inputs(reports):
    """Netlist and parasitics of each level at each corner, as the port sessions list them"""
    found = {}
    for corner in CORNERS:
        log = reports / "ports" / f"func_{corner}.log"
        if not log.exists():
            raise CheckError(f"no port timing log {log}")
        for level, netlist, parasitics in re.findall(r"^Port timing input (\S+) (\S+) (\S+)$", log.read_text(), re.M):
            found.setdefault(level, [netlist, {}])[1][corner] = parasitics
    if set(found) != {"llc_slice", *PARTITIONS}:
        raise CheckError("the port timing logs of func list no inputs of every level")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", default=str(PROJECT / "build" / "flat_timing"),
                        help="the flat timing's folder, with the port timing in ports/")
    parser.add_argument("--run", default="the current layouts", help="what the flat timing was run on")
    parser.add_argument("document", nargs="?", default=str(PROJECT / "doc" / "budgets.rst"))
    arguments = parser.parse_args()
    reports = Path(arguments.reports).resolve()
    sdcs = {master: PROJECT / "flow" / "constraints" / f"{master}.sdc" for master in PARTITIONS}
    try:
        outcome, faults = judge(reports, sdcs)
        write_tables(outcome, reports, inputs(reports), arguments.run, Path(arguments.document))
    except CheckError as error:
        print(f"cannot write the tables: {error}")
        return 2
    print(f"wrote the tables into {arguments.document}, with {len(faults)} figures over their budgets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
