#!/usr/bin/env python3
"""Each check must fail on a bad copy of its real input"""

import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(PROJECT / "scripts"))
from layout import CheckError, final_dir, placed_def, results_dir  # noqa: E402

WORK = PROJECT / "build" / "checks" / "faults"
LEVEL = "llc_bank"
# The drop and skew faults take the smaller partition, for time.
SMALL = "llc_ctrl"


def run(command):
    result = subprocess.run(command, cwd=PROJECT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def component(text, name):
    """The DEF line of a component, by its name as the DEF writes it"""
    match = re.search(rf"^(\s+- {re.escape(name)} \S+ .*?\( )(-?\d+) (-?\d+)( \) )(\w+)( ;)$", text, re.M)
    if not match:
        raise SystemExit(f"no component {name} in the DEF")
    return match


MACRO = r"u_data.g_macro\[1\].u_sram.u_macro"


def rotated_macro(text):
    # The second data column faces the first over the west channel. Turned
    # round, its pins face the third column.
    match = component(text, MACRO)
    return text.replace(match.group(0), match.expand(r"\1\2 \3\4FN\6"))


def cell_in_halo(text):
    # An inverter or buffer half a micron west of the same macro
    macro = component(text, MACRO)
    cell = component(text, re.search(r"^\s+- (\S+) (?:INV|BUF)x\S+ ", text, re.M).group(1))
    x = int(macro.group(2)) - 500 - 216
    y = int(macro.group(3)) + 20250
    return text.replace(cell.group(0), cell.expand(rf"\g<1>{x} {y}\4N\6"))


def pin_on_wrong_edge(text):
    # bist_run belongs on the north edge: put it on the south one.
    match = re.search(r"(- bist_run .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))", text, re.S)
    return text.replace(match.group(0), match.expand(r"\g<1>\2 42\4"))


def all_slvt(text):
    return re.sub(r"(\S+_ASAP7_75t_)(R|L) ", r"\1SL ", text)


def swapped_flops(chains):
    rows = [line.split("\t") for line in chains.splitlines()]
    first = rows.index(next(row for row in rows if row[:2] == ["3", "10"]))
    rows[first][2], rows[first + 1][2] = rows[first + 1][2], rows[first][2]
    return "".join("\t".join(row) + "\n" for row in rows)


def cut_scan_net(netlist, chains):
    # SI of the hundredth flop of chain 5 left open
    name = next(line.split("\t")[2].strip() for line in chains.splitlines() if line.startswith("5\t100\t"))
    name = "\\" + name.replace("\\", "") + " "
    start = netlist.index(name)
    end = netlist.index(";", start)
    block = netlist[start:end]
    return netlist[:start] + re.sub(r"\.SI\([^)]*\)", ".SI()", block) + netlist[end:]


def one_supply_point(text):
    # The VDD pin cut down to 1 um at the west end of one strap, as if the
    # top's grid landed there alone
    match = re.search(r"(^    - VDD \+ NET VDD .*?\+ PORT\n)(.*?)(^\s+\+ (?:FIXED|PLACED) .*? ;$)", text, re.S | re.M)
    if not match:
        raise SystemExit("no VDD pin in the DEF")
    first = re.search(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2))
    x1, y1, _, y2 = (int(value) for value in first.groups())
    shape = f"        + LAYER M6 ( {x1} {y1} ) ( {x1 + 1000} {y2} )\n"
    return text.replace(match.group(0), match.group(1) + shape + match.group(3))


def one_stack_to_control(text):
    # The top's VDD vias onto control's M6 pins left out but the first
    place = re.search(r"^\s+- u_ctrl llc_ctrl \+ \w+ \( (\d+) (\d+) \)", text, re.M)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", (final_dir("llc_ctrl") / "llc_ctrl.lef").read_text())
    if not place or not size:
        raise SystemExit("no placement or size of u_ctrl")
    x0, y0 = int(place.group(1)), int(place.group(2))
    x1, y1 = x0 + round(1000 * float(size.group(1))), y0 + round(1000 * float(size.group(2)))
    start = text.index("\n    - VDD ", text.index("\nSPECIALNETS"))
    end = text.index("\n    - ", start + 1)

    inside = []

    def kept(line):
        via = re.match(r"\s+NEW M6 \d+ \+ SHAPE \w+ \( (\d+) (\d+) \) via6_7_", line)
        if not via or not (x0 <= int(via.group(1)) <= x1 and y0 <= int(via.group(2)) <= y1):
            return True
        inside.append(line)
        return len(inside) == 1

    lines = text[start:end].split("\n")
    spoiled = "\n".join(line for line in lines if kept(line))
    if len(spoiled) == end - start:
        raise SystemExit("no VDD vias onto u_ctrl in the top's DEF")
    return text[:start] + spoiled + text[end:]


def delayed_clock(netlist, register):
    # A port register clocked through twelve more buffers
    name = "\\" + register + " " if not re.fullmatch(r"\w+", register) else register + " "
    start = netlist.index(name)
    start = netlist.rindex("\n", 0, start) + 1
    end = netlist.index(";", start)
    block = netlist[start:end]
    clock = re.search(r"\.CLK\(([^)]*)\)", block)
    stages = 12
    chain = "".join(f"  wire skew_fault_{i};\n" for i in range(1, stages + 1))
    for i in range(stages):
        source = clock.group(1) if i == 0 else f"skew_fault_{i}"
        chain += f"  BUFx2_ASAP7_75t_R skew_fault_buffer_{i} (.A({source}), .Y(skew_fault_{i + 1}));\n"
    block = block.replace(clock.group(0), f".CLK(skew_fault_{stages})")
    return netlist[:start] + chain + block + netlist[end:]


def forced_fail_bit(netlist, bit):
    # The bank's fail output of one macro tied high, as a collar stuck at fail would read
    match = re.search(rf"^ \w+ (\S+) \(\.A\([^)]*\),\s*\.Y\(bist_fail\[{bit}\]\)\);$", netlist, re.M)
    if not match:
        raise SystemExit(f"no buffer drives bist_fail[{bit}] in the bank netlist")
    return netlist.replace(match.group(0), f" TIEHIx1_ASAP7_75t_R {match.group(1)} (.H(bist_fail[{bit}]));")


def moved_ring_pin(lef):
    # ring_out_data[17] one M4 track (48 nm) lower on the east edge than its ring_in bit on the west
    match = re.search(r"(^  PIN ring_out_data\[17\]\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)", lef, re.S | re.M)
    if not match:
        raise SystemExit("no ring_out_data[17] in the abstract")
    x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
    moved = f"{match.group(1)}{x0:g} {y0 - 0.048:.3f} {x1:g} {y1 - 0.048:.3f}{match.group(6)}"
    return lef.replace(match.group(0), moved)


def negative_hold(report):
    """The flow's timing report with its first worst hold slack made negative"""
    spoiled, count = re.subn(r"^worst slack min\s+\S+$", "worst slack min -1.0", report, count=1, flags=re.M)
    if not count:
        raise SystemExit("no worst hold slack in the flow's report")
    return spoiled


def tighter_budget(sdc, used):
    # The command bus given 50 ps less outside the bank than the flat timing uses there at SS
    line = re.search(r"^input_budget \[get_ports cmd_\*\] \d+$", sdc, re.M)
    if not line:
        raise SystemExit("no command bus budget in the bank's constraints")
    budget = int(used) - 50
    return sdc.replace(line.group(0), f"input_budget [get_ports cmd_*] {budget}"), budget


def command_bus_use(output):
    """What the flat timing uses outside the bank on its command inputs at SS in func, from the
    budget check's own table of the real run"""
    found = re.search(r"^llc_bank in func .*?^\s+cmd_\*\s+input\s+\d+\s+([\d.]+)\s", output, re.M | re.S)
    if not found:
        raise SystemExit("the budget check's table gives no use of the bank's command inputs in func")
    return float(found.group(1))


def bench(plusargs):
    # The simulation target fails through make, which exits 2, so a failed
    # run is taken as the check's own exit 1.
    return ["sh", "-c", "make --no-print-directory -s -f tools/checks.mk simulation SIM_FILES=tb/llc_tb.f "
            f"SIM_TOP=llc_tb SIM_PLUSARGS=\"{plusargs}\" || exit 1"]


# The bench expects the fail bits of +fault_macros alone. Listing data
# macro 6 while the models plant the fault in data macro 5 must fail the run.
FAULT_RUN = "+test=mbist_fault '+sram_fault=g_macro[5].u_sram'"
BENCH_CHECK = ("bench: fault listed off the planted macro", bench(f"{FAULT_RUN} +fault_macros=data6"),
               r"BIST fail bit 5 is 1, expected 0")


def bench_main():
    status, output = run(bench(f"{FAULT_RUN} +fault_macros=data5"))
    if status != 0 or not output.rstrip().count("BENCH PASS"):
        print(f"the real fault run of the bench did not pass:\n{output[-1500:]}")
        return 1
    return judge([BENCH_CHECK], {"bench": output})


def judge(checks, real):
    passed = failed = 0
    for name, command, message in checks:
        status, output = run(command)
        caught = status == 1 and re.search(message, output)
        clean = not re.search(message, real[name.split(":")[0]])
        if caught and clean:
            passed += 1
            print(f"ok    {name}")
        else:
            failed += 1
            reason = "the real input shows it too" if not clean else f"exit {status}, no '{message}'"
            print(f"FAIL  {name}: {reason}\n{output[-1500:]}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def top_main():
    # The landing checks route no top, so its case runs on its own target.
    WORK.mkdir(parents=True, exist_ok=True)
    status, top_output = run(["python3", "scripts/session_ir.py", "llc_slice"])
    layout = final_dir("llc_slice") / "final.def"
    if status == 2 or not layout.exists():
        print(f"session drop of the routed llc_slice did not run:\n{top_output}")
        return 1
    spoiled = WORK / "one_stack_to_control.def"
    spoiled.write_text(one_stack_to_control(layout.read_text()))
    checks = [("top drop: one via stack to control",
               ["python3", "scripts/session_ir.py", "llc_slice", "--def", str(spoiled)],
               r"cases [\w, ]*workload drop more than")]
    return judge(checks, {"top drop": top_output})


def bist_main():
    # The BIST runs need every level routed, so their case runs on its own target.
    WORK.mkdir(parents=True, exist_ok=True)
    status, real_output = run(["python3", "scripts/bist_netlist.py", "--out", str(WORK / "bist_netlist")])
    netlist = final_dir(LEVEL) / "final.v"
    if status != 0 or not netlist.exists():
        print(f"BIST runs on the routed netlists did not pass:\n{real_output}")
        return 1
    spoiled = WORK / "forced_fail_bit.v"
    spoiled.write_text(forced_fail_bit(netlist.read_text(), 6))
    checks = [("bist netlist: a fail bit tied high",
               ["python3", "scripts/bist_netlist.py", "--out", str(WORK / "bist_netlist_forced"),
                "--netlist", f"{LEVEL}={spoiled}"],
               r"FAIL test=mbist: .*fail bits read 6 24 42 60, expected none"),
              ("test tables: a fail bit tied high",
               ["python3", "scripts/bist_scan_tables.py", "--check", "--netlist", f"{LEVEL}={spoiled}"],
               r"tables: result bit 6: llc_bank bist_fail\[6\] comes from \S+ \(TIEHI")]
    real = {"bist netlist": real_output, "test tables": run(["python3", "scripts/bist_scan_tables.py", "--check"])[1]}
    return judge(checks, real)


def ring_main(lef):
    # Only a routed top has an abstract, so the ring case runs on its own target.
    WORK.mkdir(parents=True, exist_ok=True)
    status, real_output = run(["python3", "scripts/ring_pins.py", lef])
    if status != 0:
        print(f"ring pin check of {lef} did not pass:\n{real_output}")
        return 1
    spoiled = WORK / "moved_ring_pin.lef"
    spoiled.write_text(moved_ring_pin(Path(lef).read_text()))
    checks = [("ring pins: one pin a track lower", ["python3", "scripts/ring_pins.py", str(spoiled)],
               r"ring_in_data\[17\] spans y [\d.]+ to [\d.]+ um and ring_out_data\[17\] ")]
    return judge(checks, {"ring pins": real_output})


def budgets_main(reports):
    # The flat timing needs every level routed, so the budget case runs on its own target, and
    # keeps its copy beside the reports it reads.
    work = Path(reports) / "faults"
    work.mkdir(parents=True, exist_ok=True)
    command = ["python3", "scripts/check_budgets.py", "--reports", reports]
    status, real_output = run(command)
    if status not in (0, 1):
        print(f"the budget check could not judge the flat timing in {reports}:\n{real_output}")
        return 1
    spoiled = work / "tighter_budget.sdc"
    text, budget = tighter_budget((PROJECT / "flow" / "constraints" / "llc_bank.sdc").read_text(),
                                  command_bus_use(real_output))
    spoiled.write_text(text)
    checks = [("budgets: command bus budget under the flat timing", command + ["--sdc", f"llc_bank={spoiled}"],
               r"FAIL llc_bank inputs cmd_\*: func slow uses [\d.]+ ps at u_bank\d/cmd_\S+, "
               rf"more than the input delay of {budget} ps")]
    return judge(checks, {"budgets": real_output})


def main():
    if sys.argv[1:] == ["--top"]:
        return top_main()
    if sys.argv[1:] == ["--bench"]:
        return bench_main()
    if sys.argv[1:2] == ["--budgets"] and len(sys.argv) == 3:
        return budgets_main(sys.argv[2])
    if sys.argv[1:2] == ["--ring"] and len(sys.argv) == 3:
        return ring_main(sys.argv[2])
    if sys.argv[1:] == ["--bist"]:
        return bist_main()
    placed_only = sys.argv[1:] == ["--placed"]
    if sys.argv[1:] and not placed_only:
        print(f"unknown arguments: {' '.join(sys.argv[1:])}")
        return 2
    WORK.mkdir(parents=True, exist_ok=True)
    try:
        placed = placed_def(LEVEL)
        text = placed.read_text()
        chains = (results_dir(LEVEL) / "scan_chains.tsv").read_text()
    except (CheckError, OSError) as error:
        print(f"no real input to spoil: {error}")
        return 2

    def write(name, content):
        path = WORK / name
        path.write_text(content)
        return str(path)

    floorplan = ["python3", "scripts/check_floorplan.py", LEVEL, "--def"]
    checks = [
        ("floorplan: macro turned", floorplan + [write("rotated_macro.def", rotated_macro(text))],
         r"faces its pins east onto"),
        ("floorplan: cell in a halo", floorplan + [write("cell_in_halo.def", cell_in_halo(text))],
         r"in the halo of u_data\.g_macro"),
        ("floorplan: pin on the wrong edge", floorplan + [write("pin_on_wrong_edge.def", pin_on_wrong_edge(text))],
         r"bist_run on south, not north"),
        ("floorplan: chain out of order",
         floorplan + [str(placed), "--chains", write("swapped_flops.tsv", swapped_flops(chains))],
         r"chain 3 position 10: SI of"),
        ("targets: SLVT share", ["python3", "scripts/check_targets.py", LEVEL, "--def",
                                 f"{LEVEL}={write('all_slvt.def', all_slvt(text))}"],
         r"FAIL llc_bank: SLVT share of the layout"),
        ("xcheck: reset skipped", ["scripts/xcheck.sh", "SKIP_RESET=1"],
         r"xcheck: req_credit unknown at cycle"),
        BENCH_CHECK,
    ]

    # The scan shift writes the netlist that its fault is cut from.
    status, output = run(["python3", "scripts/scan_shift.py", LEVEL])
    netlist = PROJECT / "build" / "checks" / LEVEL / f"{LEVEL}.v"
    if status != 0 or not netlist.exists():
        print(f"scan shift of the real {LEVEL} netlist did not pass:\n{output}")
        return 1
    checks.append(("scan shift: a scan net cut",
                   ["python3", "scripts/scan_shift.py", LEVEL, "--netlist",
                    write("cut_scan_net.v", cut_scan_net(netlist.read_text(), chains))],
                   r"scan shift: chain 5 of \d+ flops"))

    # The real inputs, so that no message comes from a fault of their own
    real = {
        "floorplan": run(floorplan[:-1])[1],
        "targets": run(["python3", "scripts/check_targets.py", LEVEL])[1],
        "xcheck": run(["scripts/xcheck.sh"])[1],
        "bench": run(bench(f"{FAULT_RUN} +fault_macros=data5"))[1],
        "scan shift": output,
    }

    # The landing checks place the bank and route nothing, so --placed
    # stops before the cases that read a routed level.
    if placed_only:
        return judge(checks, real)

    # The routed netlist of the same level, with the chain file handed off with it
    status, routed_output = run(["python3", "scripts/scan_shift.py", LEVEL, "--routed"])
    routed = final_dir(LEVEL) / "final.v"
    routed_chains = final_dir(LEVEL) / "scan_chains.tsv"
    if status != 0 or not routed.exists() or not routed_chains.exists():
        print(f"scan shift of the routed {LEVEL} netlist did not pass:\n{routed_output}")
        return 1
    checks.append(("scan shift routed: a scan net cut",
                   ["python3", "scripts/scan_shift.py", LEVEL, "--routed", "--netlist",
                    write("cut_scan_net_routed.v", cut_scan_net(routed.read_text(), routed_chains.read_text()))],
                   r"scan shift: chain 5 of \d+ flops"))

    # The flow's own timing of the stage that the level handed off
    stage = (final_dir(LEVEL) / "stage").read_text().strip()
    report = PROJECT / "build" / LEVEL / "reports" / "asap7" / LEVEL / "base" / f"timing_{stage}.rpt"
    slack_command = ["python3", "scripts/flow_slack.py"]
    status, slack_output = run(slack_command + [str(report)])
    if status != 0:
        print(f"the flow's timing of the routed {LEVEL} did not pass:\n{slack_output}")
        return 1
    checks.append(("flow slack: a negative hold slack",
                   slack_command + [write("negative_hold.rpt", negative_hold(report.read_text()))],
                   r"FAIL  flow slack: mode \w+: worst hold slack -1\.0 ps"))

    # Drop and skew of the routed control partition
    status, drop_output = run(["python3", "scripts/session_ir.py", SMALL])
    layout = final_dir(SMALL) / "final.def"
    if status != 0 or not layout.exists():
        print(f"session drop of the routed {SMALL} did not pass:\n{drop_output}")
        return 1
    checks.append(("session drop: one supply point",
                   ["python3", "scripts/session_ir.py", SMALL, "--def",
                    write("one_supply_point.def", one_supply_point(layout.read_text()))],
                   r"cases [\w, ]+ drop more than"))

    status, skew_output = run(["python3", "scripts/port_skew.py", SMALL])
    table = PROJECT / "build" / "checks" / "port_skew" / SMALL / "slow.tsv"
    if status != 0 or not table.exists():
        print(f"port skew of the routed {SMALL} did not pass:\n{skew_output}")
        return 1
    register = table.read_text().splitlines()[1].split("\t")[0]
    checks.append(("port skew: a port register's clock delayed",
                   ["python3", "scripts/port_skew.py", SMALL, "--netlist",
                    write("delayed_clock.v", delayed_clock((final_dir(SMALL) / "final.v").read_text(), register))],
                   rf"FAIL slow clk: \d+ of \d+ port registers more than .* such as {re.escape(register)}"))

    real.update({
        "scan shift routed": routed_output,
        "flow slack": slack_output,
        "session drop": drop_output,
        "port skew": skew_output,
    })
    return judge(checks, real)


if __name__ == "__main__":
    sys.exit(main())
