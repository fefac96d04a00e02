#!/usr/bin/env python3
"""The test tables' lockup latch rule on a copy of the routed top with one latch on another clock net"""

import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(PROJECT / "scripts"))
from layout import final_dir  # noqa: E402

LATCH = re.compile(r"^ DLLx\w+ (scan_lockup_\w+) \(\.CLK\(([^)]*)\)", re.M)


def run(command):
    result = subprocess.run(command, cwd=PROJECT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def main():
    netlist = final_dir("llc_slice") / "final.v"
    if not netlist.exists():
        print(f"lockup fault: no routed top {netlist}")
        return 2
    text = netlist.read_text()
    latches = LATCH.findall(text)
    clocks = sorted({clock for _, clock in latches})
    if len(clocks) < 2:
        print(f"lockup fault: {netlist} has {len(latches)} lockup latches on {len(clocks)} clock nets, too few to spoil")
        return 2

    # The first latch moved to the clock net of another branch
    name, clock = latches[0]
    other = next(net for net in clocks if net != clock)
    spoiled = PROJECT / "build" / "checks" / "lockup_fault" / "moved_lockup_clock.v"
    spoiled.parent.mkdir(parents=True, exist_ok=True)
    spoiled.write_text(text.replace(f" {name} (.CLK({clock})", f" {name} (.CLK({other})", 1))

    command = ["python3", "scripts/bist_scan_tables.py", "--check"]
    message = rf"lockup latch {name} is not clocked with the flop before it"
    real_status, real_output = run(command)
    status, output = run(command + ["--netlist", f"llc_slice={spoiled}"])
    caught = status == 1 and re.search(message, output)
    clean = real_status == 0 and not re.search(message, real_output)
    if caught and clean:
        print(f"ok    test tables: {name} moved from {clock} to {other}")
        return 0
    reason = f"the real netlist fails (exit {real_status})" if not clean else f"exit {status}, no '{message}'"
    print(f"FAIL  test tables: {name} moved from {clock} to {other}: {reason}\n{output[-1500:]}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
