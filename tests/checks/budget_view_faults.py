#!/usr/bin/env python3
"""The budget view on a small made-up view: each arc moved by its own slack, and bad tables refused"""

import subprocess
import sys
import tempfile
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
SCRIPT = PROJECT / "scripts" / "budget_view.py"

# A bus input whose member takes the bus's direction, and an output with an
# early (hold) and a late (setup) clock-to-output arc
VIEW = """library(made_up) {
  cell(made_up) {
    bus("d") {
      bus_type : d;
      direction : input;
    pin("d[0]") {
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("10.00,20.00",\\
 "30.00,40.00");
        }
        fall_constraint(template_1) {
 values("11.00,21.00",\\
 "31.00,41.00");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("1.00,2.00",\\
 "3.00,4.00");
        }
        fall_constraint(template_1) {
 values("5.00,6.00",\\
 "7.00,8.00");
        }
      }
    }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {
 values("40.00,45.00");
        }
        rise_transition(template_3) {
 values("5.00,9.00");
        }
        cell_fall(template_2) {
 values("42.00,47.00");
        }
        fall_transition(template_3) {
 values("6.00,9.00");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("50.00,55.00");
        }
        rise_transition(template_3) {
 values("5.00,9.00");
        }
        cell_fall(template_2) {
 values("52.00,57.00");
        }
        fall_transition(template_3) {
 values("6.00,9.00");
        }
      }
    }
    pin("clk") {
      direction : input;
      clock : true;
    }
  }
}
"""

HEADER = "# made_up.lib: slack at each port in ps by clock pin and edge\nport\tdirection\trelated_pin\tedge\tslack_max\tslack_min\n"
ROWS = {
    ("d[0]", "rise"): "d[0]\tinput\tclk\trise\t5.000\t3.000",
    ("d[0]", "fall"): "d[0]\tinput\tclk\tfall\t7.000\t-2.000",
    ("q", "rise"): "q\toutput\tclk\trise\t11.000\t4.000",
    ("q", "fall"): "q\toutput\tclk\tfall\tINF\t45.000",
}

# An output with three clock-to-output arcs, which the script cannot sort
# into a setup and a hold part
THIRD = """    pin("p") {
      direction : output;
""" + 3 * """      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("40.00,45.00");
        }
        cell_fall(template_2) {
 values("42.00,47.00");
        }
      }
""" + """    }
"""
THIRD_ROWS = ["p\toutput\tclk\trise\t1.000\t1.000", "p\toutput\tclk\tfall\t1.000\t1.000"]

# An output with one clock-to-output arc, which moves as the corner's own
# part: by the setup slack at the slow corner and the hold slack at the fast
SINGLE = """    pin("r") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("40.00,45.00");
        }
        cell_fall(template_2) {
 values("42.00,47.00");
        }
      }
    }
"""
SINGLE_ROWS = ["r\toutput\tclk\trise\t3.000\t2.000", "r\toutput\tclk\tfall\t3.000\t2.000"]
SINGLE_MOVED = {"slow": ['"43.00,48.00"', '"45.00,50.00"'], "fast": ['"38.00,43.00"', '"40.00,45.00"']}

# An input whose tables each stand on one line
ONE_LINE = """    pin("s") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) { values("5.00"); }
        fall_constraint(scalar) { values("6.00"); }
      }
    }
"""
ONE_LINE_ROWS = ["s\tinput\tclk\trise\t1.000\t1.000", "s\tinput\tclk\tfall\t2.000\t1.000"]

# Every table's values in order. A hold slack of -2 ps and an infinite setup
# slack move nothing, and 45 ps of hold takes the early fall arc below 0 at
# its first value, which is held at 0.
EXPECTED = [
    '"15.00,25.00"', '"35.00,45.00"', '"18.00,28.00"', '"38.00,48.00"',
    '"4.00,5.00"', '"6.00,7.00"', '"5.00,6.00"', '"7.00,8.00"',
    '"36.00,41.00"', '"5.00,9.00"', '"0.00,2.00"', '"6.00,9.00"',
    '"61.00,66.00"', '"5.00,9.00"', '"52.00,57.00"', '"6.00,9.00"',
]


def run(folder, view, rows, corner="fast"):
    view_path, table, out = folder / "view.lib", folder / "slack.tsv", folder / "budget.lib"
    view_path.write_text(view)
    table.write_text(HEADER + "\n".join(rows) + "\n")
    out.unlink(missing_ok=True)
    result = subprocess.run(["python3", str(SCRIPT), "--corner", corner, str(view_path), str(table), str(out)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr, out


def values(text):
    found = []
    for line in text.splitlines():
        line = line.strip()
        line = line[line.index("values(") + len("values("):] if "values(" in line else line
        if line.startswith('"'):
            found.append(line.split(")")[0].rstrip(",\\"))
    return found


def main():
    failures = []
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)

        status, output, out = run(folder, VIEW, ROWS.values())
        print(output.strip())
        got = values(out.read_text()) if status == 0 else []
        if status != 0 or got != EXPECTED:
            failures.append(f"good view: exit {status}, values {got}")
        if "1 values held at 0" not in output:
            failures.append("good view: the held value is not counted")

        # The same view at the slow corner moves the same arcs.
        status, output, out = run(folder, VIEW, ROWS.values(), corner="slow")
        if status != 0 or values(out.read_text()) != EXPECTED:
            failures.append(f"good view at the slow corner: exit {status}")

        for corner, moved in SINGLE_MOVED.items():
            status, output, out = run(folder, VIEW.replace('    pin("clk") {', SINGLE + '    pin("clk") {', 1),
                                      [*ROWS.values(), *SINGLE_ROWS], corner=corner)
            got = values(out.read_text()) if status == 0 else []
            if got != EXPECTED + moved:
                failures.append(f"one clock-to-output arc at the {corner} corner: exit {status}, values {got[-2:]}")

        status, output, out = run(folder, VIEW.replace('    pin("clk") {', ONE_LINE + '    pin("clk") {', 1),
                                  [*ROWS.values(), *ONE_LINE_ROWS])
        got = values(out.read_text()) if status == 0 else []
        if got != EXPECTED + ['"6.00"', '"8.00"']:
            failures.append(f"tables on one line: exit {status}, values {got[-2:]}")

        bad = {
            "a table of the old per-port kind": (VIEW, ["port\tdirection\tslack_max\tslack_min",
                                                        "q\toutput\t11.000\t4.000"],
                                                 "the columns are not port direction related_pin"),
            "a row missing": (VIEW, [row for key, row in ROWS.items() if key != ("q", "rise")],
                              "port q has a cell_rise arc from clk to move and no slack"),
            "an unreadable slack": (VIEW, [*ROWS.values()][:3] + ["q\toutput\tclk\tfall\tlate\t45.000"],
                                    "cannot read the slack 'late'"),
            "a port the view lacks": (VIEW, [*ROWS.values(), "e\tinput\tclk\trise\t1.000\t1.000"],
                                      "names ports that the view lacks: e"),
            "a row given twice": (VIEW, [*ROWS.values(), ROWS[("q", "fall")]],
                                  "a second row for q against clk, fall"),
            "a third clock-to-output arc": (VIEW.replace('    pin("clk") {', THIRD + '    pin("clk") {', 1),
                                            [*ROWS.values(), *THIRD_ROWS],
                                            "p has 3 rising_edge arcs from clk, not one or two"),
            "unbalanced braces": (VIEW.rstrip().rstrip("}"), ROWS.values(), "braces do not balance"),
        }
        for case, (view, rows, message) in bad.items():
            status, output, out = run(folder, view, rows)
            if status == 1 and message in output and not out.exists():
                print(f"{case}: refused as it should be")
            else:
                failures.append(f"{case}: exit {status}, no '{message}'\n{output}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("budget view: every arc moved by its own slack, bad tables and views refused")
    return 0


if __name__ == "__main__":
    sys.exit(main())
