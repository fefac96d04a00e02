#!/usr/bin/env python3
"""The BIST result bits and scan chains of the routed netlists, as tables of the test description"""

import argparse
import re
import sys
from pathlib import Path

from layout import PROJECT, CheckError, final_dir, read_chains, results_dir
from netlist import KIT_CELL, LEVELS, SEQUENTIAL, bench_models, bit_name, kit_models, routed_tracers

DOCUMENT = PROJECT / "doc" / "test.rst"
PARTITIONS = ("llc_bank", "llc_ctrl")
RESULT_REGISTER = re.compile(r"^\\u_bist\.fail_q\[(\d+)\]")
WORD = 32


def stops(cell):
    return bool(SEQUENTIAL.match(cell)) or not KIT_CELL.search(cell)


def result_bits(tracers):
    """For each bit of the BIST result register at the top, the partition pin that feeds it and
    the one macro in the fan-in of the collar's fail flop behind that pin. A bit that does not
    trace so is listed among the problems, with no macro."""
    top = tracers["llc_slice"]
    registers = {}
    for label in top.module.instances:
        match = RESULT_REGISTER.match(label)
        if match:
            registers[int(match.group(1))] = label
    if not registers or sorted(registers) != list(range(len(registers))):
        raise CheckError(f"result register bits {sorted(registers)} are not numbered from 0")

    rows, problems = [], []
    for bit, register in sorted(registers.items()):
        row = {"bit": bit, "instance": None, "pin": None, "macro": None, "cell": None}
        rows.append(row)
        reached = top.cone(top.net(register, "D"), stops)
        place = next(iter(reached), None)
        if len(reached) != 1 or place[0] != "cell" or top.cell(place[1]) not in PARTITIONS:
            problems.append(f"result bit {bit}: fed by {sorted(reached)}, not by one partition pin")
            continue
        _, instance, pin, index = place
        partition = top.cell(instance)
        row.update(instance=instance, pin=f"{pin}[{index}]")

        inner = tracers[partition]
        source, _ = inner.through_buffers(f"{pin}[{index}]")
        if source[0] != "cell" or not SEQUENTIAL.match(inner.cell(source[1])):
            found = f"{source[1]} ({inner.cell(source[1])})" if source[0] == "cell" else f"{source[0]} {source[1]}"
            problems.append(f"result bit {bit}: {partition} {pin}[{index}] comes from {found}, not a flop")
            continue
        collar = source[1]
        macros = sorted({place[1] for place in inner.cone(inner.net(collar, "D"), stops)
                         if place[0] == "cell" and not KIT_CELL.search(inner.cell(place[1]))})
        if len(macros) != 1:
            problems.append(f"result bit {bit}: collar flop {collar} of {partition} sees the macros {macros}")
            continue
        row.update(macro=macros[0].lstrip("\\"), cell=inner.cell(macros[0]))
    return rows, problems


LOCKUP = re.compile(r"^DLL")


def through_lockups(tracer, net):
    """The source of a scan input past buffers, inverters and lockup latches, with the inverters
    and latches passed. A latch must be clocked from the clock net of the flop that drives it."""
    latches = 0
    source, inversions = tracer.through_buffers(net)
    while source[0] == "cell" and LOCKUP.match(tracer.cell(source[1])):
        latch = source[1]
        source, inverters = tracer.through_buffers(tracer.net(latch, "D"))
        inversions += inverters
        latches += 1
        if source[0] != "cell" or tracer.net(source[1], "CLK") != tracer.net(latch, "CLK"):
            raise CheckError(f"{tracer.module.name}: lockup latch {latch} is not clocked with the flop "
                             f"before it, {source}")
    return source, inversions, latches


def chain_links(tracer, chains):
    """Length, inversion and clock of each chain of one level, checked link by link from its
    scan-in port to its scan-out port"""
    found = {}
    for number, flops in chains.items():
        labels = [bit_name("\\" + name.replace("\\", "")) for name in flops]
        for label in labels:
            if label not in tracer.module.instances:
                raise CheckError(f"{tracer.module.name} chain {number}: no flop {label} in the netlist")

        inversions = len(labels)
        lockups = 0
        expected = ("port", f"scan_in[{number}]")
        for label in labels:
            source, inverters, latches = through_lockups(tracer, tracer.net(label, "SI"))
            lockups += latches
            if source[:2] != expected[:2]:
                raise CheckError(f"{tracer.module.name} chain {number}: SI of {label} comes from {source}, "
                                 f"not {expected}")
            inversions += inverters
            expected = ("cell", label, "QN", 0)
        source, inverters = tracer.through_buffers(f"scan_out[{number}]")
        if source != expected:
            raise CheckError(f"{tracer.module.name} chain {number}: scan_out[{number}] comes from {source}, "
                             f"not the last flop {labels[-1]}")
        inversions += inverters

        clocks = {tracer.clock_root(tracer.net(label, "CLK")) for label in labels}
        if len(clocks) != 1 or next(iter(clocks))[0] != "port":
            raise CheckError(f"{tracer.module.name} chain {number}: clocked from {sorted(clocks)}")
        found[number] = {"flops": len(labels), "inverts": inversions % 2 == 1, "clock": next(iter(clocks))[1],
                         "lockups": lockups}
    return found


def chain_file(level):
    """The chain file handed off with the routed level, else the order on the clock tree beside
    its database, else the order of placement"""
    for path in (final_dir(level) / "scan_chains.tsv", results_dir(level) / "scan_chains_tree.tsv"):
        if path.exists():
            return path
    return results_dir(level) / "scan_chains.tsv"


def scan_chains(tracers, files):
    """Every chain at the top's ports: the level that holds it, its ports there, its flops,
    whether it inverts and the top's clock port that drives it"""
    top = tracers["llc_slice"]
    own = {level: chain_links(tracers[level], read_chains(files[level])) for level in (*PARTITIONS, "llc_slice")}
    width = len(top.module.port_bits("scan_in"))

    rows = {}
    for number, chain in own["llc_slice"].items():
        rows[number] = {"top": number, "instance": "top", "level": "llc_slice", "inner": number, **chain}
    for instance, (partition, connections) in top.module.instances.items():
        if partition not in PARTITIONS:
            continue
        clock = top.clock_root(top.net(instance, "clk"))
        for inner, chain in own[partition].items():
            source, inverters_in = top.through_buffers(top.net(instance, "scan_in", inner))
            if source[0] != "port" or not source[1].startswith("scan_in["):
                raise CheckError(f"{instance} scan_in[{inner}] comes from {source}, not a scan_in port")
            number = int(source[1][len("scan_in["):-1])
            sink, inverters_out = top.through_buffers(f"scan_out[{number}]")
            if sink != ("cell", instance, "scan_out", inner):
                raise CheckError(f"scan_out[{number}] comes from {sink}, not {instance} scan_out[{inner}]")
            if chain["clock"] != "clk" or clock[0] != "port":
                raise CheckError(f"{instance} chain {inner}: clocked from {chain['clock']} and {clock}")
            if number in rows:
                raise CheckError(f"scan_in[{number}] reaches two chains")
            inverts = chain["inverts"] ^ ((inverters_in + inverters_out) % 2 == 1)
            rows[number] = {"top": number, "instance": instance, "level": partition, "inner": inner,
                            "flops": chain["flops"], "inverts": inverts, "clock": clock[1],
                            "lockups": chain["lockups"]}
    if sorted(rows) != list(range(width)):
        missing = sorted(set(range(width)) - set(rows))
        raise CheckError(f"the top's scan ports {missing} reach no chain")
    return [rows[number] for number in sorted(rows)]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def result_table(rows):
    body = []
    for row in rows:
        register = f"MBIST_FAIL{row['bit'] // WORD} [{row['bit'] % WORD}]"
        body.append((row["bit"], register, f"{row['instance']}.{row['macro']}", row["cell"]))
    return table(("Bit", "Register", "Macro instance", "Macro"), body)


def chain_table(rows):
    body = []
    for row in rows:
        ports = f"scan_in[{row['top']}], scan_out[{row['top']}]"
        inner = f"scan_in[{row['inner']}], scan_out[{row['inner']}]"
        body.append((ports, row["instance"], row["level"], inner, row["flops"], row["lockups"],
                     "yes" if row["inverts"] else "no", row["clock"]))
    return table(("Top ports", "Instance", "Level", "Level ports", "Flops", "Lockups", "Inverts", "Clock"), body)


def summary_table(rows):
    body = []
    for level in (*PARTITIONS, "llc_slice"):
        for clock in sorted({row["clock"] for row in rows if row["level"] == level}):
            chains = {(row["inner"], row["flops"], row["lockups"])
                      for row in rows if row["level"] == level and row["clock"] == clock}
            flops = [length for _, length, _ in chains]
            lockups = sum(count for _, _, count in chains)
            body.append((level, clock, len(flops), sum(flops), min(flops), max(flops), lockups))
    return table(("Level", "Clock", "Chains", "Flops", "Shortest", "Longest", "Lockups"), body)


def replace_block(text, name, content):
    pattern = re.compile(rf"(^\.\. begin generated {name}\n).*?(^\.\. end generated {name}$)", re.S | re.M)
    if not pattern.search(text):
        raise CheckError(f"{DOCUMENT.name} has no generated block {name}")
    return pattern.sub(lambda match: match.group(1) + "\n" + content + "\n\n" + match.group(2), text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="fail when the document's tables differ")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="a level's netlist in place of its routed one")
    parser.add_argument("--work", default=str(PROJECT / "build" / "checks" / "bist_scan_tables"))
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    try:
        netlists = {level: final_dir(level) / "final.v" for level in LEVELS}
        for choice in arguments.netlist:
            level, _, path = choice.partition("=")
            if level not in netlists or not path:
                raise CheckError(f"--netlist {choice} names no level of {', '.join(LEVELS)}")
            netlists[level] = Path(path).resolve()
        tracers = routed_tracers(netlists, kit_models(work), bench_models(PROJECT))
        files = {level: chain_file(level) for level in netlists}
        text = DOCUMENT.read_text()
    except (CheckError, OSError) as error:
        print(f"tables: cannot read the netlists: {error}")
        return 2

    # A netlist that does not trace as the tables need fails the check, and leaves the
    # document as it is.
    try:
        results, problems = result_bits(tracers)
        if problems:
            raise CheckError("\n".join(problems))
        chains = scan_chains(tracers, files)
        updated = replace_block(text, "results", result_table(results))
        updated = replace_block(updated, "chain-summary", summary_table(chains))
        updated = replace_block(updated, "chains", chain_table(chains))
    except CheckError as error:
        for line in str(error).splitlines():
            print(f"tables: {line}")
        return 1 if arguments.check else 2

    print(f"tables: {len(results)} result bits, {len(chains)} chains, {sum(row['flops'] for row in chains)} flops, "
          f"from {', '.join(str(path) for path in [*netlists.values(), *files.values()])}")
    if arguments.check:
        if updated != text:
            print(f"tables: {DOCUMENT} differs from the netlists")
            return 1
        print(f"tables: {DOCUMENT} agrees with the netlists")
        return 0
    DOCUMENT.write_text(updated)
    print(f"tables: written into {DOCUMENT}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
