#!/usr/bin/env python3
"""Partition port budgets against the flat timing at the partitions' pins"""

import argparse
import csv
import fnmatch
import re
import shutil
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path

from layout import PROJECT, CheckError

MODES = ("func", "mbist", "shift")
CORNERS = ("slow", "fast")
PARTITIONS = ("llc_bank", "llc_ctrl")

# The port sessions and the flat timing must come from the same layouts:
# their mean clock arrivals at each instance's registers agree to the
# flat timing's printed precision.
BALANCE_TOLERANCE = 0.1

COLUMNS = ["instance", "master", "port", "direction", "period", "reference_late", "reference_early", "clock_late",
           "clock_early", "arrival_max", "arrival_min", "required_max", "required_min", "cell_pin"]
FIGURES = COLUMNS[4:13]


@dataclass
class Group:
    direction: str
    patterns: tuple
    delay: dict = field(default_factory=dict)

    @property
    def name(self):
        return " ".join(self.patterns)


@dataclass
class Constraints:
    period: float
    clocks: set
    held: set
    setup_uncertainty: float
    hold_uncertainty: float
    groups: list


def read_constraints(sdc, mode):
    """Clock, held pins, uncertainty and port delays of a partition's SDC in one mode"""
    if not shutil.which("tclsh"):
        raise CheckError("no tclsh on the PATH")
    if not sdc.exists():
        raise CheckError(f"no constraints {sdc}")
    result = subprocess.run(["tclsh", str(PROJECT / "scripts" / "sdc_budgets.tcl"), str(sdc), mode],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"cannot read {sdc} in {mode}: {result.stderr.strip()}")
    period = None
    clocks, held, uncertainty, groups = set(), set(), {}, {}
    for line in result.stdout.splitlines():
        words = line.replace("{", "").replace("}", "").split()
        if words[0] == "clock" and len(words) == 4:
            period = float(words[2])
            clocks.add(words[3])
        elif words[0] == "held" and len(words) >= 3:
            held.update(words[2:])
        elif words[0] == "uncertainty" and len(words) == 3:
            uncertainty[words[1]] = float(words[2])
        elif words[0] == "delay" and len(words) >= 6:
            direction, bound, _, value = words[1:5]
            patterns = tuple(words[5:])
            group = groups.setdefault((direction, patterns), Group(direction, patterns))
            group.delay[bound] = float(value)
        else:
            raise CheckError(f"cannot read the line '{line}' of {sdc} in {mode}")
    if period is None or set(uncertainty) != {"setup", "hold"}:
        raise CheckError(f"{sdc} gives no clock period or no setup and hold uncertainty in {mode}")
    for group in groups.values():
        if set(group.delay) != {"max", "min"}:
            raise CheckError(f"{sdc}: {group.direction}s {group.name} lack a max or min delay in {mode}")
    return Constraints(period, clocks, held, uncertainty["setup"], uncertainty["hold"], list(groups.values()))


def read_table(path):
    if not path.exists():
        raise CheckError(f"no port timing {path}; make flat-ports writes it")
    rows = []
    with open(path) as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise CheckError(f"{path}: the header is not {' '.join(COLUMNS)}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                raise CheckError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            for name in FIGURES:
                try:
                    row[name] = None if row[name] == "-" else float(row[name])
                except ValueError:
                    raise CheckError(f"{path}:{number}: {name} '{row[name]}' is no figure") from None
            rows.append(row)
    if not rows:
        raise CheckError(f"{path} has no rows")
    return rows


FLAT_RESULT = re.compile(r"^Flat result \S+ \S+ \S+ \S+ \S+ \S+$", re.M)
BALANCE = re.compile(r"^Clock balance (\S+) (\S+): registers at (\S+) ps", re.M)


def flat_balance(reports):
    """Mean late clock arrival at each instance's registers, from the flat timing's func logs"""
    balance = {}
    for mode in MODES:
        for corner in CORNERS:
            log = reports / f"{mode}_{corner}.log"
            if not log.exists():
                raise CheckError(f"no flat timing log {log}; make flat-timing writes it")
            text = log.read_text()
            if not FLAT_RESULT.search(text):
                raise CheckError(f"{log} has no flat result line, so its session did not finish")
            if mode == "func":
                for seen_corner, instance, mean in BALANCE.findall(text):
                    balance[(seen_corner, instance)] = float(mean)
    return balance


@dataclass
class Figure:
    value: float
    margin: float
    instance: str
    port: str
    row: dict


def used(row, constraints, direction):
    """Setup and hold figures of one pin in the terms of the partition's own port
    delays, None where untimed

    The partition's own timing knows its own clock tree alone. The top's part
    of the tree is taken early where it clocks the partition's capturing
    registers and late where it clocks the launching ones, and the partition's
    own part as its reference register gives it."""
    own_late = row["reference_late"] - row["clock_late"]
    own_early = row["reference_early"] - row["clock_early"]
    setup = hold = None
    if direction == "input":
        if row["arrival_max"] is not None:
            setup = row["arrival_max"] - row["clock_early"] - own_late
        if row["arrival_min"] is not None:
            hold = row["arrival_min"] - row["clock_late"] - own_early
    else:
        # The partition's own timing takes the uncertainty at its outputs, so
        # the flat path's is handed back once.
        if row["required_max"] is not None:
            setup = (row["period"] + row["clock_late"] + own_early - row["required_max"]
                     - constraints.setup_uncertainty)
        if row["required_min"] is not None:
            hold = row["required_min"] - row["clock_early"] - own_late - constraints.hold_uncertainty
    return setup, hold


def judge_level(master, constraints, rows, mode, corner):
    """Worst setup and hold figure of each port group, and the faults found"""
    ports = {}
    for row in rows:
        if row["master"] == master:
            ports.setdefault(row["port"], []).append(row)
    if not ports:
        raise CheckError(f"no instance of {master} in the {mode} {corner} port timing")

    members = {group.name: [] for group in constraints.groups}
    for port, instances in ports.items():
        if port in constraints.clocks or port in constraints.held:
            continue
        owner = None
        for group in constraints.groups:
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in group.patterns):
                owner = group
        if owner is None:
            raise CheckError(f"{master} port {port} has no delay in its constraints ({mode})")
        if owner.direction != instances[0]["direction"]:
            raise CheckError(f"{master} port {port} is an {instances[0]['direction']}, "
                             f"but its constraints give it an {owner.direction} delay")
        members[owner.name].append(port)

    results = {}
    faults = []
    for group in constraints.groups:
        if not members[group.name]:
            raise CheckError(f"the port group {group.name} of {master} is absent from the {mode} {corner} port timing")
        worst = {"setup": None, "hold": None}
        for port in members[group.name]:
            for row in ports[port]:
                setup, hold = used(row, constraints, group.direction)
                margins = {}
                if setup is not None:
                    margins["setup"] = (setup, group.delay["max"] - setup)
                if hold is not None:
                    margins["hold"] = (hold, hold - group.delay["min"] if group.direction == "input"
                                       else -group.delay["min"] - hold)
                for check, (value, margin) in margins.items():
                    if worst[check] is None or margin < worst[check].margin:
                        worst[check] = Figure(value, margin, row["instance"], port, row)

        setup, hold = worst["setup"], worst["hold"]
        where = f"{mode} {corner}"
        if setup and setup.margin < 0:
            faults.append(f"{master} {group.direction}s {group.name}: {where} uses {setup.value:.1f} ps at "
                          f"{setup.instance}/{setup.port}, more than the {group.direction} delay of "
                          f"{group.delay['max']:g} ps")
        if hold and hold.margin < 0 and group.direction == "input":
            faults.append(f"{master} inputs {group.name}: {where} hold arrival {hold.value:.1f} ps at "
                          f"{hold.instance}/{hold.port}, earlier than the minimum input delay of "
                          f"{group.delay['min']:g} ps")
        if hold and hold.margin < 0 and group.direction == "output":
            faults.append(f"{master} outputs {group.name}: {where} hold need {hold.value:.1f} ps at "
                          f"{hold.instance}/{hold.port}, more than the minimum output delay of "
                          f"{group.delay['min']:g} ps allows")
        results[group.name] = {"group": group, "setup": setup, "hold": hold}
    return results, faults


def judge(reports, sdcs):
    balance = flat_balance(reports)
    outcome = {}
    faults = []
    for mode in MODES:
        for corner in CORNERS:
            rows = read_table(reports / "ports" / f"{mode}_{corner}.tsv")
            instances = sorted({row["instance"] for row in rows})
            for instance in instances:
                reference = next(row["reference_late"] for row in rows if row["instance"] == instance)
                flat = balance.get((corner, instance))
                if flat is None:
                    raise CheckError(f"the flat timing gives no clock balance of {instance} at {corner}")
                if abs(flat - reference) > BALANCE_TOLERANCE:
                    raise CheckError(f"{instance} at {corner}: registers at {reference:.2f} ps in the port timing "
                                     f"but {flat:.1f} ps in the flat timing, so they come from different layouts")
            for master in PARTITIONS:
                constraints = read_constraints(sdcs[master], mode)
                results, found = judge_level(master, constraints, rows, mode, corner)
                outcome[(mode, corner, master)] = (constraints, results)
                faults += found

    # A group may be untimed in one mode, but never in all of them
    for master in PARTITIONS:
        for corner in CORNERS:
            for name in outcome[("func", corner, master)][1]:
                if all(outcome[(mode, corner, master)][1].get(name, {}).get("setup") is None for mode in MODES):
                    raise CheckError(f"no pin of {master} {name} is timed for setup at {corner} in any mode")
    return outcome, faults


def print_results(outcome):
    for mode in MODES:
        for master in PARTITIONS:
            constraints = outcome[(mode, "slow", master)][0]
            print(f"\n{master} in {mode} ({constraints.period:g} ps): the delay and what the flat timing uses at "
                  f"SS and FF, with the least setup and hold margins")
            print(f"  {'ports':<44} {'dir':<6} {'delay':>6} {'SS':>8} {'FF':>8} {'setup':>7} {'hold':>7}")
            for group in constraints.groups:
                results = [outcome[(mode, corner, master)][1][group.name] for corner in CORNERS]
                figures = [f"{result['setup'].value:>8.1f}" if result["setup"] else f"{'-':>8}" for result in results]
                margins = []
                for check in ("setup", "hold"):
                    found = [result[check].margin for result in results if result[check]]
                    margins.append(f"{min(found):>7.1f}" if found else f"{'-':>7}")
                print(f"  {group.name[:44]:<44} {group.direction:<6} {group.delay['max']:>6g} {' '.join(figures)} "
                      f"{' '.join(margins)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", default=str(PROJECT / "build" / "flat_timing"),
                        help="the flat timing's folder, with the port timing in ports/")
    parser.add_argument("--sdc", action="append", default=[], metavar="LEVEL=PATH",
                        help="a partition's constraints in place of flow/constraints/LEVEL.sdc")
    arguments = parser.parse_args()
    reports = Path(arguments.reports).resolve()

    try:
        sdcs = {master: PROJECT / "flow" / "constraints" / f"{master}.sdc" for master in PARTITIONS}
        for item in arguments.sdc:
            master, _, path = item.partition("=")
            if master not in sdcs or not path:
                raise CheckError(f"--sdc takes LEVEL=PATH with LEVEL one of {', '.join(PARTITIONS)}, not '{item}'")
            sdcs[master] = Path(path).resolve()
        print(f"Flat timing {reports}; constraints " + ", ".join(str(path) for path in sdcs.values()))
        outcome, faults = judge(reports, sdcs)
        print_results(outcome)
    except CheckError as error:
        print(f"cannot judge the budgets: {error}")
        return 2

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print("\nEvery port group of both partitions within its budget, in every mode at SS and FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
