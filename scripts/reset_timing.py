#!/usr/bin/env python3
"""Recovery and removal of the reset synchronizers, and the core reset's release, at every level"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from layout import PROJECT, CheckError, final_dir, flow_settings, kit_lefs
from port_skew import CORNERS, LEVELS, libraries, parasitics

MODES = ("func", "mbist", "shift")
LINE = re.compile(r"^Reset (recovery|removal) (\S+) (unchecked|-?[0-9.]+) (\S+) (\S+)$"
                  r"|^Reset release (\S+) (setup|hold) (unchecked|-?[0-9.]+) (\S+) (\S+)$"
                  r"|^Reset asynchronous pins (\d+)$|^Reset done$")


def run(level, mode, corner, work):
    log = work / f"{level}_{mode}_{corner}.log"
    netlist = final_dir(level) / "final.v"
    if not netlist.exists():
        raise CheckError(f"no routed netlist {netlist}")
    environment = dict(os.environ, RESET_LEVEL=level, RESET_MODE=mode, RESET_NETLIST=str(netlist),
                       RESET_SPEF=str(parasitics(level, corner)),
                       RESET_SDC=str(PROJECT / "flow" / "constraints" / f"{level}.sdc"),
                       RESET_LEFS=" ".join(map(str, kit_lefs(flow_settings(level, ["ADDITIONAL_LEFS"])))),
                       RESET_LIBS=" ".join(map(str, libraries(level, corner))))
    with open(log, "w") as output:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit",
                                 str(PROJECT / "scripts" / "reset_timing.tcl")],
                                cwd=work, env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    lines = [line for line in log.read_text().splitlines() if line.startswith("Reset ")]
    if status != 0 or not lines or lines[-1] != "Reset done":
        raise CheckError(f"{level} {mode} {corner}: the timing session stopped (exit {status}), see {log}")
    rows = []
    for line in lines:
        found = LINE.match(line)
        if not found:
            raise CheckError(f"{level} {mode} {corner}: unread line '{line}' in {log}")
        if found.group(1):
            rows.append((found.group(1), found.group(2), found.group(3), found.group(4)))
        elif found.group(11) == "0":
            rows.append(("recovery", "none", "unchecked", "-"))
            rows.append(("removal", "none", "unchecked", "-"))
        elif found.group(6):
            rows.append((found.group(7), found.group(6), found.group(8), found.group(9)))
    if not any(kind in ("setup", "hold") for kind, *_ in rows):
        raise CheckError(f"{level} {mode} {corner}: no release paths in {log}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", default=list(LEVELS))
    arguments = parser.parse_args()
    work = PROJECT / "build" / "checks" / "reset_timing"
    work.mkdir(parents=True, exist_ok=True)
    if not shutil.which("openroad"):
        print("FAIL no openroad on the PATH")
        return 2
    jobs = [(level, mode, corner) for level in arguments.levels for mode in MODES for corner in CORNERS]
    try:
        with ThreadPoolExecutor(max_workers=6) as pool:
            results = dict(zip(jobs, pool.map(lambda job: run(*job, work), jobs)))
    except CheckError as error:
        print(f"FAIL {error}")
        return 2

    print("Worst slack in ps by level, mode and corner. Recovery and removal are taken over the reset")
    print("synchronizers' asynchronous pins, release setup and hold over the paths from the core reset")
    print("(the synchronizer's last stage at the top, the rst_n port in a partition); 'unchecked' means")
    print("that the timer has no such check there.")
    print(f"{'level':<10} {'mode':<6} {'corner':<6} {'recovery':>9} {'removal':>9} {'setup':>9} {'hold':>9}")
    notes = set()
    for (level, mode, corner), rows in results.items():
        worst = {}
        for kind, where, slack, endpoint in rows:
            if kind in ("setup", "hold") and where == "u_cfg_rst_sync":
                notes.add(f"{level}: the register port's reset ({where}) is left out of the release columns")
                continue
            if slack == "unchecked":
                worst.setdefault(kind, None)
                continue
            value = float(slack)
            if worst.get(kind) is None or value < worst[kind][0]:
                worst[kind] = (value, where, endpoint)
        cells = []
        for kind in ("recovery", "removal", "setup", "hold"):
            cells.append("unchecked" if worst.get(kind) is None else f"{worst[kind][0]:+.1f}")
            if worst.get(kind) is not None:
                notes.add(f"{level} {kind}: worst at {worst[kind][1]}"
                          + (f" to {worst[kind][2]}" if kind in ("setup", "hold") else ""))
        print(f"{level:<10} {mode:<6} {CORNERS[corner]:<6} " + " ".join(f"{cell:>9}" for cell in cells))
    print()
    for note in sorted(notes):
        print(note)
    return 0


if __name__ == "__main__":
    sys.exit(main())
