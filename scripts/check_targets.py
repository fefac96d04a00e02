#!/usr/bin/env python3
"""Table of the implementation targets over the levels"""

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import CHAIN_LIMIT, PLAIN_CHANNEL_LIMIT, TARGETS, UTILIZATION_TOLERANCE
from layout import (PHYSICAL_ONLY, CheckError, Layout, cell_lefs, channels, flow_settings, numbers,
                    read_chains, read_lef, results_dir, utilization)

SLVT_LIMIT = 0.32
INSTANCES = {"llc_bank": 4, "llc_ctrl": 1, "llc_slice": 1}
STAGES = ("3_place.def", "4_cts.def", "5_route.def", "6_final.def", "7_eco.def")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def flavors(masters):
    counts = {"R": 0, "L": 0, "SL": 0}
    for master in masters:
        match = FLAVOR.search(master)
        if match and not PHYSICAL_ONLY.match(master):
            counts[match.group(1)] += 1
    return counts


def netlist_masters(path):
    if not path.exists():
        raise CheckError(f"no synthesized netlist {path}")
    return re.findall(r"^\s*(\S+_ASAP7_75t_(?:R|L|SL))\s", path.read_text(), re.M)


def latest_stage(results):
    """The latest stage's DEF, unless it is older than the stage before it
    and so left from an earlier run"""
    stage = None
    for name in STAGES:
        path = results / name
        if not path.exists() or (stage and path.stat().st_mtime < stage.stat().st_mtime):
            break
        stage = path
    if stage is None:
        raise CheckError(f"no placed DEF in {results}")
    return stage


def measure(level, stage):
    results = results_dir(level)
    settings = flow_settings(level, ["CORE_AREA", "ADDITIONAL_LEFS"])
    cells = read_lef(cell_lefs(settings))
    layout = Layout(stage)
    synthesized = results / "1_2_yosys.v"
    print(f"{level}: {stage}, with {synthesized.name} and scan_chains.tsv from {results}")

    row = {"level": level, "stage": stage.stem,
           "layout": flavors(c["master"] for c in layout.components.values()),
           "synthesis": flavors(netlist_masters(synthesized)),
           "chains": [len(flops) for flops in read_chains(results / "scan_chains.tsv").values()]}
    if TARGETS[level]["utilization"] is not None:
        row["utilization"] = utilization(layout, cells, numbers(settings["CORE_AREA"]))[0]
    row["channels"] = [c["width"] for c in channels(layout, cells) if c["plain"]]
    return row


def share(counts):
    total = sum(counts.values())
    return counts["SL"] / total if total else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", help=f"levels among {', '.join(TARGETS)}; all by default")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=PATH",
                        help="DEF to read for a level in place of its latest stage")
    arguments = parser.parse_args()
    levels = arguments.levels or list(TARGETS)
    given = dict(item.split("=", 1) for item in arguments.defs)
    unknown = [level for level in levels + list(given) if level not in TARGETS]
    if unknown:
        parser.error(f"no level {', '.join(unknown)}")

    try:
        rows = [measure(level, Path(given[level]) if level in given else latest_stage(results_dir(level)))
                for level in levels]
    except CheckError as error:
        print(f"cannot check: {error}")
        return 2

    # Every bank is counted in the total, not only the one layout.
    total = {"level": "all", "stage": "", "chains": [], "channels": []}
    for source in ("layout", "synthesis"):
        total[source] = {flavor: sum(INSTANCES[row["level"]] * row[source][flavor] for row in rows)
                         for flavor in ("R", "L", "SL")}
    rows.append(total)

    violations = []
    print()
    print(f"{'level':<10} {'stage':<12} {'cells':>7} {'SLVT':>6} {'SLVT syn':>8} {'util':>6} "
          f"{'chains':>6} {'longest':>7} {'channel':>8}")
    for row in rows:
        layout_share, synthesis_share = share(row["layout"]), share(row["synthesis"])
        utilization_text = channel_text = chain_text = longest_text = "-"
        for name, value in (("SLVT share of the layout", layout_share), ("SLVT share of synthesis", synthesis_share)):
            if value is None or value > SLVT_LIMIT:
                violations.append(f"{row['level']}: {name} {value} over {SLVT_LIMIT:.0%}")
        if "utilization" in row:
            utilization_text = f"{row['utilization']:.1%}"
            target = TARGETS[row["level"]]["utilization"]
            if abs(row["utilization"] - target) > UTILIZATION_TOLERANCE:
                violations.append(f"{row['level']}: utilization {row['utilization']:.1%}, target {target:.0%}")
        if row["chains"]:
            chain_text, longest_text = str(len(row["chains"])), str(max(row["chains"]))
            if max(row["chains"]) > CHAIN_LIMIT:
                violations.append(f"{row['level']}: a chain of {max(row['chains'])} flops")
        if row["channels"]:
            channel_text = f"{max(row['channels']):.2f}"
            if max(row["channels"]) > PLAIN_CHANNEL_LIMIT:
                violations.append(f"{row['level']}: a plain channel of {max(row['channels']):.2f} um")
        print(f"{row['level']:<10} {row['stage']:<12} {sum(row['layout'].values()):>7} "
              f"{layout_share:>6.1%} {synthesis_share:>8.1%} {utilization_text:>6} "
              f"{chain_text:>6} {longest_text:>7} {channel_text:>8}")

    print()
    print(f"Limits: SLVT at most {SLVT_LIMIT:.0%} of the standard cells (no tap, fill or decap cells), "
          f"utilization within {UTILIZATION_TOLERANCE:.0%} of "
          + ", ".join(f"{TARGETS[level]['utilization']:.0%} ({level})" for level in levels
                      if TARGETS[level]["utilization"] is not None)
          + f", chains of at most {CHAIN_LIMIT} flops, plain channels at most {PLAIN_CHANNEL_LIMIT:.0f} um")
    for violation in violations:
        print(f"FAIL {violation}")
    print(f"{len(violations)} target violations")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
