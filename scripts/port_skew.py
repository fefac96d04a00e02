#!/usr/bin/env python3
"""Clock skew at the port registers of a routed level, at the slow and fast corners"""

import argparse
import csv
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

from layout import PROJECT, CheckError, final_dir, flow_settings, kit_lefs, kit_libraries, results_dir

LEVELS = ("llc_bank", "llc_ctrl", "llc_slice")
CORNERS = {"slow": "SS", "fast": "FF"}
PARTITIONS = ("llc_bank", "llc_ctrl")
THREADS = os.environ.get("THREADS", "4")

# Every port budget counts from the mean clock arrival, and the constraints
# set aside their setup uncertainty for the tree's spread, so a port register
# may stand that far from the mean.
UNCERTAINTY = re.compile(r"^\s*set_clock_uncertainty\s+-setup\s+([0-9.]+)\s+\[all_clocks\]", re.MULTILINE)


def limits_ps(level):
    """Limit and period of each clock in func mode"""
    path = PROJECT / "signoff" / f"{level}.limits.toml"
    if not path.exists():
        raise CheckError(f"no limits file {path}")
    sdc = PROJECT / "flow" / "constraints" / f"{level}.sdc"
    if not sdc.exists():
        raise CheckError(f"no constraints {sdc}")
    found = UNCERTAINTY.findall(sdc.read_text())
    if len(found) != 1:
        raise CheckError(f"{sdc} gives no single setup uncertainty for all clocks")
    limit = float(found[0])
    limits = {}
    for entry in tomllib.loads(path.read_text()).get("timing", {}).get("clock", []):
        if "func" not in entry.get("modes", ["func"]):
            continue
        for name in entry.get("name", []):
            limits.setdefault(name, (limit, entry["period_ns"]))
    if "clk" not in limits:
        raise CheckError(f"{path} gives no period of clk in func mode")
    return limits


def parasitics(level, corner):
    """Sign-off's extraction where it is newer than the layout, else the flow's
    SPEF of the stage that the level handed off"""
    layout = final_dir(level) / "final.def"
    signoff = PROJECT / "build" / "signoff" / level / "parasitics" / f"{CORNERS[corner]}.spef"
    if signoff.exists() and layout.exists() and signoff.stat().st_mtime >= layout.stat().st_mtime:
        return signoff
    stage = "6_final"
    if (final_dir(level) / "stage").exists():
        stage = (final_dir(level) / "stage").read_text().strip()
    flow = results_dir(level) / f"{stage}.spef"
    if not flow.exists():
        raise CheckError(f"no parasitics of {level}: neither {signoff} nor {flow}")
    return flow


def libraries(level, corner):
    paths = kit_libraries(CORNERS[corner])
    if level == "llc_slice":
        paths += [final_dir(partition) / f"{partition}_{corner}.lib" for partition in PARTITIONS]
    else:
        paths += [Path(p) for p in flow_settings(level, ["ADDITIONAL_LIBS"])["ADDITIONAL_LIBS"].split()]
    for path in paths:
        if not path.exists():
            raise CheckError(f"no Liberty {path}")
    return paths


def measure(level, corner, netlist, spef, work):
    table = work / f"{corner}.tsv"
    log = work / f"{corner}.log"
    environment = dict(os.environ, SKEW_LEVEL=level, SKEW_NETLIST=str(netlist), SKEW_SPEF=str(spef),
                       SKEW_SDC=str(PROJECT / "flow" / "constraints" / f"{level}.sdc"), SKEW_TABLE=str(table),
                       SKEW_LEFS=" ".join(map(str, kit_lefs(flow_settings(level, ["ADDITIONAL_LEFS"])))),
                       SKEW_LIBS=" ".join(map(str, libraries(level, corner))))
    if table.exists():
        table.unlink()
    with open(log, "w") as output:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", THREADS, "-exit",
                                 str(PROJECT / "scripts" / "port_skew.tcl")],
                                cwd=work, env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    means = {clock: (int(count), float(mean), float(least), float(most)) for clock, count, mean, least, most in
             re.findall(r"^Skew clock (\S+) registers (\d+) mean (\S+) least (\S+) most (\S+)$",
                        log.read_text(), re.M)}
    if status != 0 or not means or not table.exists():
        raise CheckError(f"the {corner} corner's timing stopped (exit {status}), see {log}")
    with open(table) as record:
        rows = [(row["register"], row["clock"], row["ports"].split(","), float(row["arrival_ps"]))
                for row in csv.DictReader(record, delimiter="\t")]
    if not rows:
        raise CheckError(f"no port registers found at the {corner} corner, see {log}")
    return means, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--netlist", help="routed netlist (the level's final/final.v by default)")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=PATH",
                        help="parasitics of a corner in place of sign-off's or the flow's")
    arguments = parser.parse_args()
    level = arguments.level
    work = PROJECT / "build" / "checks" / "port_skew" / level
    work.mkdir(parents=True, exist_ok=True)

    try:
        given = dict(item.split("=", 1) for item in arguments.spef)
        unknown = set(given) - set(CORNERS)
        if unknown:
            raise CheckError(f"no corner {', '.join(sorted(unknown))}")
        if not shutil.which("openroad"):
            raise CheckError("no openroad on the PATH")
        limits = limits_ps(level)
        netlist = Path(arguments.netlist).resolve() if arguments.netlist else final_dir(level) / "final.v"
        if not netlist.exists():
            raise CheckError(f"no routed netlist {netlist}")
        spefs = {corner: Path(given[corner]).resolve() if corner in given else parasitics(level, corner)
                 for corner in CORNERS}
        for path in spefs.values():
            if not path.exists():
                raise CheckError(f"no parasitics {path}")
        print(f"{level}: {netlist}, limits from the mean " + ", ".join(
            f"{clock} {limit:.1f} ps" for clock, (limit, _) in limits.items())
              + " (the constraints' setup uncertainty)")
        results = {}
        for corner in CORNERS:
            start = time.time()
            print(f"  {corner}: {spefs[corner]}")
            results[corner] = measure(level, corner, netlist, spefs[corner], work) + (time.time() - start,)
    except CheckError as error:
        print(f"{level}: cannot measure the skew: {error}")
        return 2

    over = []
    for corner, (means, rows, seconds) in results.items():
        print(f"\n{corner} ({seconds:.0f} s)")
        for clock, (registers, mean, least, most) in means.items():
            mine = [row for row in rows if row[1] == clock]
            if not mine:
                continue
            if clock not in limits:
                over.append(f"{corner}: no limit for clock {clock}")
                continue
            limit = limits[clock][0]
            arrivals = [row[3] for row in mine]
            worst = max(mine, key=lambda row: abs(row[3] - mean))
            print(f"{clock}: insertion delay {mean:.1f} ps (mean of {registers} registers, {least:.1f} to "
                  f"{most:.1f} ps), {len(mine)} port "
                  f"registers from {min(arrivals):.1f} to {max(arrivals):.1f} ps, worst {worst[3] - mean:+.1f} ps "
                  f"at {worst[0]} ({', '.join(worst[2])})")
            groups = {}
            for _, _, ports, arrival in mine:
                for port in ports:
                    groups.setdefault(port, []).append(arrival - mean)
            print(f"  {'ports':<16} {'registers':>9} {'earliest':>9} {'latest':>8}")
            for group, offsets in sorted(groups.items(), key=lambda item: -max(map(abs, item[1]))):
                print(f"  {group:<16} {len(offsets):>9} {min(offsets):>+9.1f} {max(offsets):>+8.1f}")
            late = [row for row in mine if abs(row[3] - mean) > limit]
            if late:
                over.append(f"{corner} {clock}: {len(late)} of {len(mine)} port registers more than {limit:.1f} ps "
                            f"from the mean, such as {late[0][0]} at {late[0][3] - mean:+.1f} ps")
    for line in over:
        print(f"FAIL {line}")
    if over:
        return 1
    print(f"\n{level}: every port register within its clock's limit of the mean at both corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
