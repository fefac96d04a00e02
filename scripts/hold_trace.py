#!/usr/bin/env python3
"""Where a routed level's hold buffers stand, and what each group of paths needs without them

Every hold buffer (an instance named holdN, as the flow names them) is given to the first path that
it stands on, taking the worst minimum-delay path to each endpoint in the order func, mbist, shift at
FF and then at SS, on the sign-off parasitics and the partitions' real views. Paths are grouped by
where they start (an input port, a unit's registers, a partition) and where they end. For each group
the table gives its worst hold slack, and that slack less the delay of the hold buffers on its
path, which is about what the group would have without them. For paths from input ports it also
gives how late the capturing register's clock comes after the input delay's reference clock.
This is a report, not a check: it fails only where a session or a report cannot be read.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from layout import PROJECT, CheckError, final_dir, flow_settings, kit_lefs
from cell_count import rst_table, text_table
from port_skew import libraries, parasitics

ORDER = [("func", "fast"), ("mbist", "fast"), ("shift", "fast"),
         ("func", "slow"), ("mbist", "slow"), ("shift", "slow")]
CORNER_NAMES = {"fast": "FF", "slow": "SS"}
PARALLEL = int(os.environ.get("TRACE_SESSIONS", "3"))
HOLD = re.compile(r"^hold\d+$")
PARTITION = re.compile(r"^u_(bank\d+|ctrl)$")
POINT = re.compile(r"^\s*(-?\d+\.\d)\s+(-?\d+\.\d)\s+[v^]\s+(\S+)")
BIT = re.compile(r"\[\d+\]")
# Slack that a path would have without its hold buffers: the checks' own
# uncertainty is already in it, the flow's repair keeps 10 ps beyond and the
# top's ECO 20 ps
BINS = [(0.0, "below 0 ps"), (10.0, "0 to 10 ps"), (20.0, "10 to 20 ps"), (float("inf"), "20 ps and more")]
SLACK = re.compile(r"^\s*(-?\d+\.\d)\s+slack \((MET|VIOLATED)\)")


def hold_buffers(netlist):
    found = set(re.findall(r"^\s*\S+\s+(hold\d+)\s*\(", netlist.read_text(), re.M))
    if not found:
        raise CheckError(f"no hold buffers (holdN) in {netlist}")
    return found


def session(level, mode, corner, netlist, work):
    paths = work / f"{mode}_{corner}_paths.rpt"
    inputs = work / f"{mode}_{corner}_inputs.rpt"
    log = work / f"{mode}_{corner}.log"
    for path in (paths, inputs):
        if path.exists():
            path.unlink()
    environment = dict(os.environ, TRACE_LEVEL=level, TRACE_NETLIST=str(netlist), TRACE_MODE=mode,
                       TRACE_SPEF=str(parasitics(level, corner)),
                       TRACE_SDC=str(PROJECT / "flow" / "constraints" / f"{level}.sdc"),
                       TRACE_LEFS=" ".join(map(str, kit_lefs(flow_settings(level, ["ADDITIONAL_LEFS"])))),
                       TRACE_LIBS=" ".join(map(str, libraries(level, corner))),
                       TRACE_PATHS=str(paths), TRACE_INPUTS=str(inputs))
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 str(PROJECT / "scripts" / "hold_trace.tcl")],
                                cwd=work, env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or "hold trace written" not in log.read_text() or not paths.exists() or not inputs.exists():
        raise CheckError(f"the {mode} {corner} session stopped (exit {status}), see {log}")
    return paths, inputs, time.time() - start


def blocks(path):
    """(startpoint, its kind, endpoint, its kind, [(delay, time, pin)], slack, required lines,
    arrival lines) of each path"""
    text = path.read_text()
    found = []
    for number, block in enumerate(text.split("\nStartpoint: ")[1:], 1):
        head = re.match(r"(\S+)\s*\(([^)]*)\)", block)
        end = re.search(r"^Endpoint: (\S+)\s*\n?\s*\(([^)]*)\)", block, re.M)
        lines = block.splitlines()
        arrival = next((i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
        slack = [SLACK.match(line) for line in lines]
        slack = [match for match in slack if match]
        if not head or not end or arrival is None or len(slack) != 1:
            raise CheckError(f"{path}: path {number} cannot be read")
        points = [(float(m.group(1)), float(m.group(2)), m.group(3))
                  for m in (POINT.match(line) for line in lines[:arrival]) if m]
        found.append((head.group(1), head.group(2), end.group(1), end.group(2), points,
                      float(slack[0].group(1)), lines[arrival + 1:], lines[:arrival]))
    if not found and "No paths found" not in text:
        raise CheckError(f"{path}: no paths")
    return found


def unit(register):
    name = register.split("/")[0]
    return name.split(".")[0] if name.startswith("u_") and "." in name else "top"


def start_group(name, kind):
    if "input port" in kind:
        return "port " + BIT.sub("", name)
    if PARTITION.match(name):
        return "partition " + ("llc_ctrl" if name == "u_ctrl" else "llc_bank")
    return f"registers {unit(name)}"


def end_group(name, kind):
    if "output port" in kind:
        return "port " + BIT.sub("", name)
    if PARTITION.match(name):
        return "partition " + ("llc_ctrl" if name == "u_ctrl" else "llc_bank")
    return f"registers {unit(name)}"


def clock_offsets(path):
    """Per input port: the capturing register's clock arrival less the input delay's reference,
    the clock uncertainty and the library hold time, from a report with clocks expanded"""
    found = defaultdict(list)
    skipped = 0
    for start, kind, _, _, _, _, required, launch in blocks(path):
        reference = [re.match(r"^\s*-?\d+\.\d\s+(-?\d+\.\d)\s+[v^]?\s*input external delay", line)
                     for line in launch]
        reference = next((float(m.group(1)) for m in reference if m), None)
        text = "\n".join(required)
        clock = [float(m.group(1)) for m in re.finditer(r"^\s*-?\d+\.\d\s+(-?\d+\.\d)\s+\^\s+\S+/CLK\b", text, re.M)]
        uncertainty = re.search(r"^\s*(-?\d+\.\d)\s+-?\d+\.\d\s+clock uncertainty", text, re.M)
        hold = re.search(r"^\s*(-?\d+\.\d)\s+-?\d+\.\d\s+library hold time", text, re.M)
        if reference is None or not clock or not uncertainty or not hold:
            skipped += 1
            continue
        found[start_group(start, kind)].append((clock[-1] - reference, float(uncertainty.group(1)),
                                                float(hold.group(1))))
    return found, skipped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", nargs="?", default="llc_slice", choices=("llc_bank", "llc_ctrl", "llc_slice"))
    parser.add_argument("--rst", metavar="DIR", help="also write the tables as reStructuredText to DIR")
    arguments = parser.parse_args()
    level = arguments.level
    work = PROJECT / "build" / "checks" / "hold_trace" / level
    work.mkdir(parents=True, exist_ok=True)
    try:
        if not shutil.which("openroad"):
            raise CheckError("no openroad on the PATH")
        netlist = final_dir(level) / "final.v"
        if not netlist.exists():
            raise CheckError(f"no routed netlist {netlist}")
        buffers = hold_buffers(netlist)
        print(f"{level}: {netlist}, {len(buffers):,} hold buffers")
        with ThreadPoolExecutor(PARALLEL) as pool:
            runs = {view: pool.submit(session, level, *view, netlist, work) for view in ORDER}
            reports = {view: future.result() for view, future in runs.items()}
        owner = {}
        bins = defaultdict(int)
        rows = defaultdict(lambda: {"buffers": 0, "endpoints": 0, "slack": None, "without": None, "view": None})
        for view in ORDER:
            paths, _, seconds = reports[view]
            label = f"{view[0]} {CORNER_NAMES[view[1]]}"
            read = blocks(paths)
            print(f"  {label}: {len(read):,} endpoints, {seconds:.0f} s")
            for start, start_kind, end, end_kind, points, slack, _, _ in read:
                key = (start_group(start, start_kind), end_group(end, end_kind))
                on_path = [(delay, pin.split("/")[0]) for delay, _, pin in points
                           if "/" in pin and HOLD.match(pin.split("/")[0])]
                new = {inst for _, inst in on_path} - owner.keys()
                if not new:
                    continue
                row = rows[key]
                if row["view"] is None:
                    row["view"] = label
                for inst in new:
                    owner[inst] = key
                row["buffers"] += len(new)
                row["endpoints"] += 1
                without = slack - sum(delay for delay, _ in on_path)
                bins[next(name for bound, name in BINS if without < bound)] += len(new)
                row["slack"] = slack if row["slack"] is None else min(row["slack"], slack)
                row["without"] = without if row["without"] is None else min(row["without"], without)
        offsets, skipped = clock_offsets(reports[("func", "fast")][1])
    except CheckError as error:
        print(f"{level}: cannot trace the hold buffers: {error}")
        return 2

    unplaced = buffers - owner.keys()
    foreign = owner.keys() - buffers
    table = [[start, end, row["view"], f"{row['buffers']:,}", f"{row['endpoints']:,}", f"{row['slack']:+.1f}",
              f"{row['without']:+.1f}"]
             for (start, end), row in sorted(rows.items(), key=lambda item: -item[1]["buffers"])]
    table.append(["on no worst path", "", "", f"{len(unplaced):,}", "", "", ""])
    header = ["from", "to", "first seen", "hold buffers", "endpoints", "worst slack", "less buffers"]
    print()
    print(text_table(table, header, left=3))
    margins = [[label, f"{bins[label]:,}"] for _, label in BINS]
    margin_header = ["slack less the path's hold buffers", "hold buffers"]
    print()
    print(text_table(margins, margin_header, left=1))
    clocks = [[group, f"{len(values):,}", f"{sum(v[0] for v in values) / len(values):+.1f}",
               f"{max(v[0] for v in values):+.1f}", f"{sum(v[1] for v in values) / len(values):.1f}",
               f"{sum(v[2] for v in values) / len(values):.1f}"]
              for group, values in sorted(offsets.items(), key=lambda item: -len(item[1]))]
    clock_header = ["inputs (func FF)", "endpoints", "capture - reference", "latest", "uncertainty", "hold time"]
    print()
    print(text_table(clocks, clock_header, left=1))
    print(f"({skipped:,} paths from input ports end at no register clock pin, such as a partition's, "
          "and are left out of this table)")
    if foreign:
        print(f"{level}: {len(foreign)} holdN instances on paths but not in the netlist, such as {sorted(foreign)[0]}")
        return 2
    if arguments.rst:
        folder = Path(arguments.rst)
        folder.mkdir(parents=True, exist_ok=True)
        note = f".. Written by scripts/hold_trace.py from {netlist.relative_to(PROJECT)}; do not edit.\n\n"
        (folder / "hold_buffers.rst").write_text(note + rst_table(table, header) + "\n")
        (folder / "hold_margins.rst").write_text(note + rst_table(margins, margin_header) + "\n")
        (folder / "hold_inputs.rst").write_text(note + rst_table(clocks, clock_header) + "\n")
        print(f"tables written to {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
