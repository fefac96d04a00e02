#!/usr/bin/env python3
"""The bench's BIST, planted-fault and workload runs on the routed netlists of every level, flat"""

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

from bist_scan_tables import result_bits
from layout import PROJECT, CheckError, final_dir
from netlist import LEVELS, bench_models, kit_models, routed_tracers

TOOLS = ["make", "--no-print-directory", "-s", "-f", str(PROJECT / "tools" / "checks.mk")]
DESIGN = PROJECT / "designs" / "llc_slice.json"
TESTS = ("mbist", "mbist_fault", "workload")
FIGURES = {
    "mbist": ("mbist_cycles", "cycles"),
    "mbist_fault": ("mbist_cycles", "cycles"),
    "workload": ("read_bytes_per_cycle", "hit_latency_cycles", "cycles"),
}
MBIST_CYCLE_LIMIT = 20000
BANK_MACROS = 18
BANKS = 4


def specified_macro(bit):
    """The macro that the slice interface's numbering gives a result bit, by its RTL path"""
    if bit < BANKS * BANK_MACROS:
        bank, index = divmod(bit, BANK_MACROS)
        if index < 16:
            return f"u_bank{bank}.u_data.g_macro[{index}].u_sram.u_macro"
        return f"u_bank{bank}.u_pipe.g_tag[{index - 16}].u_sram.u_macro"
    if bit == BANKS * BANK_MACROS:
        return "u_ctrl.u_rf_lpt.u_macro"
    return f"u_ctrl.u_rf_rht{bit - BANKS * BANK_MACROS - 1}.u_macro"


def names(path):
    return [name for name in re.split(r"[.\[\]\\ ]+", path) if name]


def planted(path, pattern):
    """Whether the macro models plant a fault given by +sram_fault=pattern in the instance at
    path: the pattern's names appear in order, each equal to a name of the path or to its end
    after an underscore"""
    wanted = names(pattern)
    found = 0
    for name in names(path):
        if found < len(wanted) and (name == wanted[found] or name.endswith("_" + wanted[found])):
            found += 1
    return bool(wanted) and found == len(wanted)


def listed(bits):
    """Bit numbers with runs of three or more shown as ranges"""
    spans = []
    for bit in bits:
        if spans and bit == spans[-1][1] + 1:
            spans[-1][1] = bit
        else:
            spans.append([bit, bit])
    words = []
    for first, last in spans:
        words += [f"{first} to {last}"] if last - first >= 2 else [str(bit) for bit in range(first, last + 1)]
    return " ".join(words) or "none"


def bench_runs(design):
    """The runs of the slice's bench that this check repeats, with the plusargs the design gives"""
    bench = design.get("bench") or {}
    runs = []
    for entry in bench.get("plusargs", []):
        words = entry.split()
        test = next((word.split("=", 1)[1] for word in words if word.startswith("+test=")), None)
        if test in TESTS:
            runs.append((test, words))
    missing = [test for test in TESTS if test not in {test for test, _ in runs}]
    if missing:
        raise CheckError(f"{DESIGN.name} lists no run of {', '.join(missing)}")
    return runs


def simulate(files, plusargs, log, timeout):
    arguments = TOOLS + ["simulation", f"SIM_FILES={files}", "SIM_TOP=llc_tb", "SIM_GATES=1",
                         "SIM_PLUSARGS=" + " ".join(shlex.quote(word) for word in plusargs)]
    with open(log, "w") as output:
        process = subprocess.Popen(arguments, cwd=PROJECT, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def judge(test, words, log, status, results):
    """Reasons why one run failed, and the figures it printed"""
    text = Path(log).read_text(errors="replace")
    lines = [line.strip() for line in text.splitlines()]
    start = next((i for i, line in enumerate(lines) if line.startswith(f"test {test} seed")), None)
    reasons = []
    if status is None:
        reasons.append("timed out")
    elif status != 0:
        reasons.append(f"exit {status}")
    if start is None:
        reasons.append("the bench never started")
        return reasons, {}

    # The simulator's own notes may follow the bench's verdict, so the verdict is the one line
    # that starts with BENCH rather than the last line.
    bench = [line for line in lines[start:] if line]
    verdicts = [line for line in bench if line.startswith("BENCH ")]
    if verdicts != ["BENCH PASS"]:
        reasons.append(f"bench verdict '{verdicts[-1] if verdicts else 'none'}'")
    reasons += [line for line in bench if line.startswith(("ERROR", "%Error"))][:4]

    figures = {}
    for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", "\n".join(bench), re.M):
        figures[name] = value
    reasons += [f"no FIGURE {name}" for name in FIGURES[test] if name not in figures]
    if "mbist_cycles" in figures and int(figures["mbist_cycles"]) >= MBIST_CYCLE_LIMIT:
        reasons.append(f"BIST took {figures['mbist_cycles']} cycles, against {MBIST_CYCLE_LIMIT}")

    if test.startswith("mbist"):
        read = re.search(r"^BIST took \d+ cycles by the register, fail bits ([0-9a-fA-F]+)$", "\n".join(bench), re.M)
        if not read:
            reasons.append("no fail bits read through the register port")
            return reasons, figures
        value = int(read.group(1), 16)
        bits = [bit for bit in range(len(results)) if value >> bit & 1]
        expected = []
        if test == "mbist_fault":
            pattern = next((word.split("=", 1)[1] for word in words if word.startswith("+sram_fault=")), "")
            expected = [row["bit"] for row in results if row["macro"] and
                        planted(f"llc_tb.dut.{row['instance']}.{row['macro']}", pattern)]
            if not expected:
                reasons.append(f"the fault {pattern or '(none)'} lands in no macro of the netlists")
        figures["fail bits"] = listed(bits)
        if bits != expected:
            reasons.append(f"fail bits read {listed(bits)}, expected {listed(expected)}")
    return reasons, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(PROJECT / "build" / "bist_netlist"), help="work folder")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="a level's netlist in place of its routed one")
    parser.add_argument("--timeout", type=float, default=900, help="seconds for each run")
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    try:
        netlists = {level: final_dir(level) / "final.v" for level in LEVELS}
        for choice in arguments.netlist:
            level, _, path = choice.partition("=")
            if level not in netlists or not path:
                raise CheckError(f"--netlist {choice} names no level of {', '.join(LEVELS)}")
            netlists[level] = Path(path).resolve()
        design = json.loads(DESIGN.read_text())
        runs = bench_runs(design)
        period = design["clocks"][0]["period_ns"]
        bench = [PROJECT / name for name in design["bench"]["files"]]
        missing = [str(path) for path in [*netlists.values(), *bench] if not path.exists()]
        if missing:
            raise CheckError(f"missing {', '.join(missing)}")
        cells = kit_models(out)
        models = bench_models(PROJECT)
        results, problems = result_bits(routed_tracers(netlists, cells, models))
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"bist netlist: cannot run: {error}")
        return 2

    print("bist netlist: " + ", ".join(f"{level} {path}" for level, path in netlists.items()))
    print("bist netlist: zero-delay four-state simulation from unknown flop and memory contents, with the "
          "cells' specify blocks off. No gate or wire delay and no setup or hold check is simulated; "
          "the mbist mode's timing rests on sign-off and flat timing.")

    # Result bits against the interface's numbering
    failed = 0
    for row in results:
        wanted = specified_macro(row["bit"])
        found = f"{row['instance']}.{row['macro']}" if row["macro"] else None
        if found and found != wanted:
            problems.append(f"result bit {row['bit']} reads {found}, where the interface numbers {wanted}")
    for problem in problems:
        print(f"FAIL structure: {problem}")
    if problems:
        failed += 1
    else:
        print(f"ok   structure: the {len(results)} result bits each trace to the one macro that the "
              f"interface numbers")

    files = out / "bist_netlist.f"
    files.write_text("\n".join(str(path) for path in [cells, *models, *netlists.values(), *bench]) + "\n")

    passed = 0
    for test, words in runs:
        name = ",".join(word.lstrip("+") for word in words)
        log = out / (re.sub(r"[^\w.=,-]", "_", name) + ".log")
        started = time.monotonic()
        status = simulate(files, [*words, f"+period_ns={period}"], log, arguments.timeout)
        seconds = time.monotonic() - started
        reasons, figures = judge(test, words, log, status, results)
        shown = ", ".join(f"{key} {value}" for key, value in figures.items())
        if reasons:
            failed += 1
            print(f"FAIL {name}: {'; '.join(reasons)} ({seconds:.1f} s, {log})")
        else:
            passed += 1
            print(f"ok   {name}: BENCH PASS in {seconds:.1f} s, {shown}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
