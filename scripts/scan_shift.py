#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's placed or routed netlist"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from layout import PROJECT, CheckError, final_dir, read_chains, results_dir

TOOLS = ["make", "--no-print-directory", "-s", "-f", str(PROJECT / "tools" / "checks.mk")]
FLAVORS = ("R", "L", "SL")
PARTITIONS = {"llc_slice": [("llc_bank", 4), ("llc_ctrl", 1)]}


def run(arguments, log):
    with open(log, "w") as output:
        return subprocess.run(arguments, stdout=output, stderr=subprocess.STDOUT).returncode


def placed_netlist(level, work):
    """Netlist written from the flow's placed database"""
    database = results_dir(level) / "3_place.odb"
    if not database.exists():
        raise CheckError(f"no placed database {database}")
    netlist = work / f"{level}.v"
    if run(TOOLS + ["netlist", f"LAYOUT_IN={database}", f"NETLIST_OUT={netlist}"], work / f"{level}_netlist.log"):
        raise CheckError(f"no netlist from {database}, see {work / f'{level}_netlist.log'}")
    return netlist


def routed_netlist(level):
    netlist = final_dir(level) / "final.v"
    if not netlist.exists():
        raise CheckError(f"no routed netlist {netlist}")
    return netlist


def chain_file(level, routed):
    """The chain file handed off with the layout, else the order on the clock tree, else the
    order of placement"""
    handed = final_dir(level) / "scan_chains.tsv"
    tree = results_dir(level) / "scan_chains_tree.tsv"
    if routed and handed.exists():
        return handed
    if routed and tree.exists():
        return tree
    return results_dir(level) / "scan_chains.tsv"


def cell_models(work):
    """The kit's cell models, which cover the RVT cells only, once for each
    threshold flavor, with their primitives kept once"""
    folder = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "verilog" / "stdcell"
    sources = sorted(folder.glob("asap7sc7p5t_*.v")) + [folder / "empty.v"]
    if not all(path.exists() for path in sources) or len(sources) < 2:
        raise CheckError(f"no cell models in {folder}")

    primitives, modules = {}, {}
    for path in sources:
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_R\b.*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))

    models = ["`timescale 1ns / 1ps", *primitives.values()]
    for name, body in modules.items():
        models += [body.replace(f"{name}_R", f"{name}_{flavor}", 1) for flavor in FLAVORS]
    path = work / "cells.v"
    path.write_text("\n".join(models) + "\n")
    return path, len(modules)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["llc_bank", "llc_ctrl", "llc_slice"])
    parser.add_argument("--routed", action="store_true",
                        help="shift through the routed netlists that the levels hand off (final/final.v)")
    parser.add_argument("--netlist", help="netlist of the level to shift through, in place of the default")
    parser.add_argument("--chains", help="chain file (the flow's scan_chains.tsv)")
    arguments = parser.parse_args()
    level = arguments.level
    routed = arguments.routed
    work = PROJECT / "build" / "checks" / (f"{level}_routed" if routed else level)
    work.mkdir(parents=True, exist_ok=True)

    def netlist_of(name):
        return routed_netlist(name) if routed else placed_netlist(name, work)

    try:
        chains = read_chains(arguments.chains or chain_file(level, routed))
        netlists = [Path(arguments.netlist).resolve() if arguments.netlist else netlist_of(level)]

        # The top's ports 0 to 73 reach the partitions' chains, bank b at 16b.
        first = 0
        for partition, count in PARTITIONS.get(level, []):
            inner = read_chains(chain_file(partition, routed))
            for copy in range(count):
                for index, flops in inner.items():
                    chains[first + copy * len(inner) + index] = flops
            first += count * len(inner)
            netlists.append(netlist_of(partition))

        if sorted(chains) != list(range(len(chains))):
            raise CheckError(f"chains {sorted(chains)} are not numbered from 0")
        for netlist in netlists:
            if not netlist.exists():
                raise CheckError(f"no netlist {netlist}")
        cells, cell_count = cell_models(work)
    except CheckError as error:
        print(f"{level}: cannot run the scan shift: {error}")
        return 2

    lengths = work / "lengths.hex"
    lengths.write_text("".join(f"{len(chains[index]):x}\n" for index in sorted(chains)))
    macro_models = [path for path in sorted((PROJECT / "tb" / "models").glob("*.sv")) if not path.name.startswith("ICG")]
    files = work / "scan_shift.f"
    files.write_text("\n".join(str(path) for path in
                               [cells, *macro_models, *netlists, PROJECT / "tests" / "scan" / "scan_shift_tb.sv"]) + "\n")
    print(f"{level}: {len(chains)} chains from the chain files, {', '.join(str(path) for path in netlists)}, "
          f"{cell_count} cell models in {len(FLAVORS)} flavors")

    defines = [f"SCAN_LEVEL={level}"] + (["SCAN_CFG_CLOCK"] if level == "llc_slice" else [])
    log = work / "scan_shift.log"
    status = run(TOOLS + ["simulation", f"SIM_FILES={files}", "SIM_TOP=scan_shift_tb", "SIM_GATES=1",
                          f"SIM_DEFINES={' '.join(defines)}", f"SIM_PARAMETERS=CHAINS={len(chains)}",
                          f"SIM_PLUSARGS=+lengths={lengths}"], log)

    lines = [line.rstrip() for line in open(log) if "scan shift:" in line]
    for line in lines:
        print(f"  {line}")
    summary = [line for line in lines if re.search(r"scan shift: \d+ chains", line)]
    wrong = [line for line in lines if re.search(r"scan shift: chain \d+ ", line)]
    if not summary:
        print(f"{level}: the simulation ended without its summary (exit {status}), see {log}")
        return 2
    if wrong or status != 0:
        print(f"{level}: {len(wrong)} chains shift wrong (exit {status}), see {log}")
        return 1
    print(f"{level}: every chain shifts its pattern through")
    return 0


if __name__ == "__main__":
    sys.exit(main())
