#!/usr/bin/env python3
"""Static drop of a routed level in each BIST session"""

import argparse
import csv
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

from layout import PROJECT, CheckError, final_dir, flow_settings, kit_lefs, kit_libraries

LEVELS = ("llc_bank", "llc_ctrl", "llc_slice")
SESSIONS = range(5)
TAG_SESSION = 4

# Typical corner at the nominal supply, as at sign-off. The logic takes the
# timer's vectorless power at the BIST clock, which overstates the idle
# functional logic, and each macro its specification figure while its
# session runs and its Liberty leakage otherwise.
VOLTS = 0.7
PERIOD_PS = 1111
THREADS = os.environ.get("THREADS", "4")
PARTITIONS = {"u_bank0": "llc_bank", "u_bank1": "llc_bank", "u_bank2": "llc_bank",
              "u_bank3": "llc_bank", "u_ctrl": "llc_ctrl"}
WORKLOAD = "workload"
PLANNED_SHEET = {"M8": 0.4, "M9": 0.4}


def work_dir(level):
    return PROJECT / "build" / "checks" / "session_ir" / level


def final_def(level):
    path = final_dir(level) / "final.def"
    if not path.exists():
        raise CheckError(f"no routed layout {path}")
    return path


def limit_pct(level):
    path = PROJECT / "signoff" / f"{level}.limits.toml"
    if not path.exists():
        raise CheckError(f"no limits file {path}")
    limits = tomllib.loads(path.read_text())
    if "ir_drop_pct" not in limits.get("limits", {}):
        raise CheckError(f"{path} sets no ir_drop_pct")
    return float(limits["limits"]["ir_drop_pct"]), limits.get("power", {}).get("macro_mw", {})


def leakage_watts(path):
    """Cell leakage of a macro's Liberty, in W"""
    text = Path(path).read_text()
    unit = re.search(r'leakage_power_unit\s*:\s*"1(\w)W"', text)
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([\d.eE+-]+)", text, re.M)
    if not unit or not leakage:
        raise CheckError(f"{path}: no cell leakage or unit")
    return float(leakage.group(1)) * {"m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12}[unit.group(1)]


def macro_session(level, name):
    """BIST session of a partition's macro, from its instance name"""
    plain = name.replace("\\", "")
    data = re.match(r"u_data\.g_macro\[(\d+)\]\.", plain)
    if level == "llc_bank" and data:
        return int(data.group(1)) // 4
    if level == "llc_bank" and plain.startswith("u_pipe.g_tag["):
        return TAG_SESSION
    if level == "llc_ctrl" and plain.startswith(("u_rf_lpt.", "u_rf_rht")):
        return TAG_SESSION
    raise CheckError(f"{level}: no BIST session known for macro {plain}")


def def_macros(path, masters):
    """Instance and master of each macro in a DEF"""
    found = {}
    pattern = re.compile(r"^\s+- (\S+) (" + "|".join(map(re.escape, masters)) + r") ")
    with open(path) as text:
        for line in text:
            match = pattern.match(line)
            if match:
                found[match.group(1).replace("\\", "")] = match.group(2)
            elif line.startswith("END COMPONENTS"):
                break
    return found


def partition_powers(level, libraries):
    settings = flow_settings(level, ["ADDITIONAL_LIBS"])
    _, active = limit_pct(level)
    leakage = {}
    for path in settings["ADDITIONAL_LIBS"].split():
        master = Path(path).stem
        if master not in active:
            raise CheckError(f"signoff/{level}.limits.toml gives no active power for {master}")
        leakage[master] = leakage_watts(path)
        libraries.append(Path(path))
    macros = def_macros(final_def(level), list(leakage))
    if not macros:
        raise CheckError(f"{level}: no macros in {final_def(level)}")
    rows = []
    for session in SESSIONS:
        for name, master in sorted(macros.items()):
            running = macro_session(level, name) == session
            rows.append((session, name, active[master] * 1e-3 if running else leakage[master], running))
    return rows


def top_powers():
    """Each partition's whole power in each session, from its own run"""
    rows = []
    for session in SESSIONS:
        for instance, partition in PARTITIONS.items():
            result = work_dir(partition) / "sessions.json"
            if not result.exists() or result.stat().st_mtime < final_def(partition).stat().st_mtime:
                raise CheckError(f"no session powers of {partition} newer than its layout: "
                                 f"run scripts/session_ir.py {partition} first")
            record = json.loads(result.read_text())
            running = partition == "llc_bank" or session == TAG_SESSION
            rows.append((session, instance, record["sessions"][str(session)]["power_w"], running))
    return rows


def extraction_sheets():
    """Sheet resistance of each metal in ohm a square. The platform's
    extraction rules give a wire's resistance per um at the pattern width, in
    kilo-ohms, as the first row of each layer's RESOVER table."""
    path = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "rcx_patterns.rules"
    if not path.exists():
        raise CheckError(f"no extraction rules {path}")
    sheets = {}
    pattern = r"^Metal (\d+) RESOVER 0\s*\nDIST count \d+ width ([\d.]+)\s*\n\S+ \S+ \S+ ([\d.eE+-]+)"
    for match in re.finditer(pattern, path.read_text(), re.M):
        ohms = float(match.group(3)) * 1000 * float(match.group(2))
        if ohms > 0:
            sheets[f"M{match.group(1)}"] = ohms
    for layer, ohms in PLANNED_SHEET.items():
        sheets.setdefault(layer, ohms)
    missing = [f"M{n}" for n in range(1, 10) if f"M{n}" not in sheets]
    if missing:
        raise CheckError(f"{path} gives no resistance for {', '.join(missing)}")
    return {layer: sheets[layer] for layer in sorted(sheets) if int(layer[1:]) <= 9}


def signoff_power(partition, given):
    """Whole power of a partition in W, from its own sign-off run of the
    current layout, else from the command line"""
    report = PROJECT / "build" / "signoff" / partition / "report.json"
    layout = final_def(partition)
    if report.exists():
        record = json.loads(report.read_text())
        judged = record.get("inputs", {}).get(str(layout.relative_to(PROJECT)))
        figure = record.get("figures", {}).get("power_mw")
        current = hashlib.sha256(layout.read_bytes()).hexdigest()
        if judged == current and figure:
            return float(figure) * 1e-3, f"{report.relative_to(PROJECT)}"
        print(f"{partition}: {report.relative_to(PROJECT)} is not of the current layout or has no power")
    if partition in given:
        return given[partition] * 1e-3, "the command line"
    raise CheckError(f"no sign-off power of {partition}'s current layout: "
                     f"give --power {partition}=MW")


def workload_powers(given):
    rows = []
    for partition in sorted(set(PARTITIONS.values())):
        watts, source = signoff_power(partition, given)
        print(f"{WORKLOAD}: {partition} at {1000 * watts:.1f} mW from {source}")
        rows += [(WORKLOAD, instance, watts, True) for instance, name in PARTITIONS.items() if name == partition]
    return rows


def parse(log_text, cases):
    """Worst drop and total power of each session and net from the log"""
    results = {}
    blocks = re.split(r"^Session (\w+) ", log_text, flags=re.M)
    for session, body in zip(blocks[1::2], blocks[2::2]):
        same = re.match(r"same as (\d+)", body)
        if same:
            results[session] = dict(results[same.group(1)], analysed_as=same.group(1))
            continue
        net = re.match(r"net (\w+)", body).group(1)
        drop = re.search(r"Worstcase IR drop:\s*([\d.eE+-]+)", body)
        power = re.search(r"Total power\s*:\s*([\d.eE+-]+)", body)
        if not drop or not power:
            raise CheckError(f"case {session} on {net}: no drop in the solver's report")
        results.setdefault(session, {})[net] = float(drop.group(1))
        results[session]["power_w"] = float(power.group(1))
    missing = [str(s) for s in cases if str(s) not in results or not {"VDD", "VSS"} <= set(results[str(s)])]
    if missing:
        raise CheckError(f"no results for cases {', '.join(missing)}")
    return results


def located_drops(work, results, rows):
    """Worst drop at the active instances of each session, and where the
    worst drop of all lies, from the solver's voltage at every supply pin"""
    for session, result in results.items():
        source = result.get("analysed_as", session)
        active = {name for s, name, _, running in rows if str(s) == session and running}
        for net in ("VDD", "VSS"):
            path = work / f"session{source}_{net}.csv"
            if not path.exists():
                raise CheckError(f"no voltages {path}")
            worst_active = 0.0
            worst = (-1.0, "")
            with open(path) as table:
                for row in csv.DictReader(table):
                    volts = float(row["Voltage"])
                    drop = VOLTS - volts if net == "VDD" else volts
                    name = row["Instance"].replace("\\", "")
                    if name in active:
                        worst_active = max(worst_active, drop)
                    if drop > worst[0]:
                        worst = (drop, f"{name} ({float(row['X location']):.1f}, {float(row['Y location']):.1f})")
            result[f"{net}_active"] = worst_active if active else None
            result[f"{net}_where"] = worst[1]


def power_figure(text):
    match = re.fullmatch(r"(llc_bank|llc_ctrl)=([\d.]+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"{text}: give PARTITION=MW")
    return match.group(1), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--def", dest="def_path", help="routed DEF (the level's final/final.def by default)")
    parser.add_argument("--power", type=power_figure, action="append", default=[], metavar="PARTITION=MW",
                        help="the top's workload power of a partition without a sign-off run of its current layout")
    arguments = parser.parse_args()
    level = arguments.level
    work = work_dir(level) / ("given" if arguments.def_path else "")
    work.mkdir(parents=True, exist_ok=True)
    cases = [str(s) for s in SESSIONS] + ([WORKLOAD] if level == "llc_slice" else [])

    try:
        limit, _ = limit_pct(level)
        layout = Path(arguments.def_path).resolve() if arguments.def_path else final_def(level)
        if not layout.exists():
            raise CheckError(f"no routed layout {layout}")
        libraries = kit_libraries("TT")
        if level == "llc_slice":
            rows = top_powers() + workload_powers(dict(arguments.power))
        else:
            rows = partition_powers(level, libraries)
        sheets = extraction_sheets()
        environment = dict(os.environ, IR_LEFS=" ".join(map(str, kit_lefs(flow_settings(level, ["ADDITIONAL_LEFS"])))),
                           IR_LIBS=" ".join(map(str, libraries)), IR_DEF=str(layout),
                           IR_SHEETS=" ".join(f"{layer} {ohms:.4f}" for layer, ohms in sheets.items()),
                           IR_PERIOD=str(PERIOD_PS), IR_VOLTS=str(VOLTS), IR_POWERS=str(work / "powers.txt"))
        if level == "llc_slice":
            bumps = PROJECT / "flow" / "llc_slice" / "bumps.tcl"
            if not bumps.exists():
                raise CheckError(f"no bump plan {bumps}")
            environment.update(IR_BUMPS=str(bumps), IR_BUMP_LAYER="M9", IR_BUMP_STRAP="1.6")
        if not shutil.which("openroad"):
            raise CheckError("no openroad on the PATH")
    except CheckError as error:
        print(f"{level}: cannot analyse the drop: {error}")
        return 2

    (work / "powers.txt").write_text("".join(f"{s} {{{name}}} {watts:.6e}\n" for s, name, watts, _ in rows))
    print(f"{level}: {layout}, typical Liberty at {VOLTS} V, clk at {PERIOD_PS} ps, "
          f"{len({row[1] for row in rows})} instances with powers of their own")
    print("sheet resistance, ohm a square: " + ", ".join(f"{layer} {ohms:.3f}" for layer, ohms in sheets.items()))

    log = work / "session_ir.log"
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", THREADS, "-exit",
                                 str(PROJECT / "scripts" / "session_ir.tcl")],
                                cwd=work, env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    if status != 0 or "Sessions done" not in text:
        print(f"{level}: the analysis stopped (exit {status}), see {log}")
        for line in [line for line in text.splitlines() if "ERROR" in line or "Error" in line][:5]:
            print(f"  {line}")
        return 2
    try:
        results = parse(text, cases)
        located_drops(work, results, rows)
    except CheckError as error:
        print(f"{level}: cannot read the analysis: {error}, see {log}")
        return 2

    limit_volts = limit / 100 * VOLTS
    active = "macros" if level != "llc_slice" else "blocks"
    print(f"{'case':>8} {'power mW':>9} {'VDD mV':>7} {'VSS mV':>7} {'VDD at active ' + active:>22} "
          f"{'VSS at active ' + active:>22}   limit {limit}% of {VOLTS} V, {1000 * limit_volts:.1f} mV "
          f"({time.time() - start:.0f} s)")
    over = []
    for case in cases:
        result = results[case]
        worst = max(result["VDD"], result["VSS"])
        at_active = ["-" if result[f"{net}_active"] is None else f"{1000 * result[f'{net}_active']:.2f}"
                     for net in ("VDD", "VSS")]
        print(f"{case:>8} {1000 * result['power_w']:>9.1f} {1000 * result['VDD']:>7.2f} "
              f"{1000 * result['VSS']:>7.2f} {at_active[0]:>22} {at_active[1]:>22}"
              f"   {'ok' if worst <= limit_volts else 'FAIL'}")
        if worst > limit_volts:
            over.append(case)
    for case in cases:
        result = results[case]
        if "analysed_as" not in result:
            print(f"{case}: worst VDD at {result['VDD_where']}, VSS at {result['VSS_where']}")
    # The top reads each partition's powers from its own layout's run alone.
    if not arguments.def_path:
        (work / "sessions.json").write_text(json.dumps(
            {"layout": str(layout), "limit_v": limit_volts, "sessions": results}, indent=1) + "\n")
    if over:
        print(f"{level}: cases {', '.join(over)} drop more than {limit}% of the supply")
        return 1
    print(f"{level}: every case within {limit}% of the supply")
    return 0


if __name__ == "__main__":
    sys.exit(main())
