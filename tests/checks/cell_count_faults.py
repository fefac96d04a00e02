#!/usr/bin/env python3
"""The cell count on a small made-up build, whole and with one fault at a time"""

import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]

NETLIST = """module {level}(a, y);
  input a;
  output y;
  wire n1;
  wire t;
  INVx1_ASAP7_75t_R _1_ (
    .A(a),
    .Y(n1)
  );
  TIELOx1_ASAP7_75t_R _2_ (
    .L(t)
  );
  assign y = n1;
endmodule
"""

# The layout adds a hold buffer and taps, and fill from routing on.
COMPONENTS = [
    "- _1_ INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;",
    "- _2_ TIELOx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;",
    "- hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2160 1080 ) N ;",
    "- TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 0 1080 ) N ;",
]
FILL = [
    "- FILLER_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 540 1080 ) N ;",
    "- FILLER_2 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 4320 1080 ) N ;",
]
PARTITIONS = ["- u_bank{} llc_bank + FIXED ( 20000 20000 ) N ;".format(i) for i in range(4)]
PARTITIONS.append("- u_ctrl llc_ctrl + FIXED ( 60000 20000 ) N ;")

NETS = [
    "- a ( PIN a ) ( _1_ A ) + USE SIGNAL ;",
    "- n1 ( _1_ Y ) ( hold1 A ) + USE SIGNAL ;",
    "- y ( hold1 Y ) ( PIN y ) + USE SIGNAL\n      + ROUTED M2 ( 2160 1080 ) ( 9000 * ) ;",
]

PARTITION_LEF = """MACRO {level}
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
END {level}
"""


def layout(level, stage):
    components = COMPONENTS + (FILL if stage in ("5_route", "6_final") else [])
    components += PARTITIONS if level == "llc_slice" else []
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {level} ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 100000 ) ;",
             f"COMPONENTS {len(components)} ;", *["    " + line for line in components], "END COMPONENTS",
             "PINS 2 ;", "    - a + NET a + DIRECTION INPUT + USE SIGNAL ;",
             "    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;", "END PINS",
             f"NETS {len(NETS)} ;", *["    " + line for line in NETS], "END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def make_build(root):
    for level in ("llc_bank", "llc_ctrl", "llc_slice"):
        results = root / level / "results" / "asap7" / level / "base"
        results.mkdir(parents=True)
        (results / "1_2_yosys.v").write_text(NETLIST.format(level=level))
        for stage in ("3_place", "4_cts", "5_route", "6_final"):
            (results / f"{stage}.def").write_text(layout(level, stage))
        if level != "llc_slice":
            (root / level / "final").mkdir()
            (root / level / "final" / f"{level}.lef").write_text(PARTITION_LEF.format(level=level))
    # Stages one second apart, each newer than the one before
    for level in ("llc_bank", "llc_ctrl", "llc_slice"):
        results = root / level / "results" / "asap7" / level / "base"
        for step, name in enumerate(("1_2_yosys.v", "3_place.def", "4_cts.def", "5_route.def", "6_final.def")):
            os.utime(results / name, (1_000_000 + step, 1_000_000 + step))


def results(root, level):
    return root / level / "results" / "asap7" / level / "base"


def edit(path, old, new):
    text = path.read_text()
    if old not in text:
        raise SystemExit(f"no '{old}' in {path}")
    stamp = path.stat().st_mtime
    path.write_text(text.replace(old, new, 1))
    os.utime(path, (stamp, stamp))


def missing_stage(root):
    (results(root, "llc_ctrl") / "4_cts.def").unlink()


def garbled_component(root):
    edit(results(root, "llc_bank") / "5_route.def", "+ SOURCE TIMING +", "SOURCE TIMING +")


def stray_net_line(root):
    edit(results(root, "llc_slice") / "6_final.def", "      + ROUTED", "      M2 ( 1 2 )\n      + ROUTED")


def short_header(root):
    edit(results(root, "llc_slice") / "3_place.def", "COMPONENTS 9 ;", "COMPONENTS 8 ;")


def netlist_process(root):
    edit(results(root, "llc_bank") / "1_2_yosys.v", "  assign y", "  always @(posedge a) q <= n1;\n  assign y")


def stale_stage(root):
    os.utime(results(root, "llc_ctrl") / "3_place.def", (900_000, 900_000))


CASES = [
    (missing_stage, r"FAIL cell count: llc_ctrl: no 4_cts\.def in "),
    (garbled_component, r"FAIL cell count: .*/llc_bank/base/5_route\.def:\d+: cannot read component '- hold1"),
    (stray_net_line, r"FAIL cell count: .*/llc_slice/base/6_final\.def:\d+: cannot read 'M2 \( 1 2 \)'"),
    (short_header, r"FAIL cell count: .*/llc_slice/base/3_place\.def:\d+: COMPONENTS holds 9 statements, "
                   r"its header 8"),
    (netlist_process, r"FAIL cell count: .*/llc_bank/base/1_2_yosys\.v:\d+: cannot read 'always @ \("),
    (stale_stage, r"FAIL cell count: .*/llc_ctrl/base/3_place\.def is older than 1_2_yosys\.v"),
]


def count(root, *options):
    result = subprocess.run([sys.executable, str(PROJECT / "scripts" / "cell_count.py"), "--build", str(root),
                             *options], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        # Whole: two logic cells a level synthesized, three placed, and the
        # slice counts four banks
        root = Path(folder) / "whole"
        make_build(root)
        status, output = count(root, "--rst", str(root / "tables"))
        expected = r"^slice\s+12\s+18\s+18\s+18\s+18$"
        table = root / "tables" / "cells_by_stage.rst"
        if (status == 0 and re.search(expected, output, re.M) and re.search(r"^slice, tap cells\s+6\s", output, re.M)
                and table.exists() and re.search(r"^slice\s+12\s+18\s+18\s+18\s+6$", table.read_text(), re.M)):
            passed += 1
            print("ok    whole build")
        else:
            failed += 1
            print(f"FAIL  whole build: exit {status}, no '{expected}'\n{output[-1500:]}")

        for fault, message in CASES:
            root = Path(folder) / fault.__name__
            make_build(root)
            fault(root)
            status, output = count(root)
            if status == 1 and re.search(message, output):
                passed += 1
                print(f"ok    {fault.__name__}")
            else:
                failed += 1
                print(f"FAIL  {fault.__name__}: exit {status}, no '{message}'\n{output[-1500:]}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
