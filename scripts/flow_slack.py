#!/usr/bin/env python3
"""The flow's own timing of the stage that a level hands off: every mode
that the report names must give a worst setup and a worst hold slack, and
neither may be negative. A report that names no mode, or a mode that lacks
either figure or gives one that cannot be read, fails as well.

    flow_slack.py REPORT
"""

import re
import sys


def judge(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return [f"cannot read {path}: {error}"]
    modes = {}
    mode = None
    for line in lines:
        header = re.match(r"Mode (\w+), ", line)
        if header:
            mode = header.group(1)
            modes[mode] = {}
            continue
        slack = re.match(r"worst slack (max|min)\s+(\S+)$", line)
        if slack:
            if mode is None:
                return [f"{path}: a slack before any mode: {line}"]
            try:
                modes[mode][slack.group(1)] = float(slack.group(2))
            except ValueError:
                return [f"{path}: cannot read '{line}'"]
    if not modes:
        return [f"{path}: no mode"]
    failures = []
    for name, figures in modes.items():
        for kind, word in (("max", "setup"), ("min", "hold")):
            if kind not in figures:
                failures.append(f"mode {name}: no worst {word} slack")
            elif figures[kind] < 0:
                failures.append(f"mode {name}: worst {word} slack {figures[kind]:+.1f} ps")
            else:
                print(f"ok    mode {name}: worst {word} slack {figures[kind]:+.1f} ps")
    return failures


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    failures = judge(sys.argv[1])
    for failure in failures:
        print(f"FAIL  flow slack: {failure} in {sys.argv[1]}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
