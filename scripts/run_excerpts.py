#!/usr/bin/env python3
"""Excerpts of a make signoff run's logs for runs/excerpts/COMMIT, from its build folder"""

import argparse
import re
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
VERDICT = re.compile(r"^(PASS|FAIL|N/A|OPEN|figures:|SIGNOFF)")
# make's own lines and the commands that it echoes, and the tools' banners
MAKE_LINE = re.compile(r"^make(\[\d+\])?: (Entering|Leaving) directory|^(mkdir|cd|python3|for) |^\s+/|\\$|generated-by:")

# Excerpt, the log it comes from, and what is kept
SIGNOFF_LOGS = {f"{level}.txt": f"signoff_{level}.log" for level in ("llc_bank", "llc_ctrl", "llc_slice")}
WHOLE_LOGS = {
    "flat_timing.txt": ("signoff_flat-timing.log", "make flat-timing"),
    "check_budgets.txt": ("signoff_check-budgets.log", "make check-budgets"),
    "hold_trace.txt": ("signoff_report-hold.log", "make report-hold"),
    "reset_timing.txt": ("signoff_report-reset.log", "make report-reset"),
    "port_skew_llc_slice.txt": ("signoff_check-port-skew-llc_slice.log", "make check-port-skew-llc_slice"),
    "cell_count.txt": ("signoff_report-cells.log", "make report-cells"),
    "steps.txt": ("signoff_steps.txt", "the step table of make signoff"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="the run's build folder")
    parser.add_argument("commit", help="the commit that the run built")
    arguments = parser.parse_args()
    build = Path(arguments.build)
    out = PROJECT / "runs" / "excerpts" / arguments.commit
    out.mkdir(parents=True, exist_ok=True)
    missing = []

    for name, log in SIGNOFF_LOGS.items():
        path = build / log
        if not path.exists():
            missing.append(log)
            continue
        lines = [line for line in path.read_text().splitlines() if VERDICT.match(line)]
        kept = [line for line in lines if not re.match(r"^N/A\s+lock\b", line)]
        if not any(line.startswith("SIGNOFF") for line in kept):
            missing.append(f"{log} (no verdict)")
            continue
        header = [f"# the verdict lines of {log} in the make signoff run at {arguments.commit}, "
                  "written by scripts/run_excerpts.py"]
        if len(kept) != len(lines):
            header.append("# (the lock line is left out: the run's clone had no lock beside it, "
                          "so sign-off reported it not applicable)")
        (out / name).write_text("\n".join(header + kept) + "\n")

    for name, (log, what) in WHOLE_LOGS.items():
        path = build / log
        if not path.exists() or not path.read_text().strip():
            missing.append(log)
            continue
        lines = [line for line in path.read_text().splitlines() if not MAKE_LINE.match(line)]
        header = f"# {what} in the make signoff run at {arguments.commit} ({log}), written by scripts/run_excerpts.py"
        (out / name).write_text("\n".join([header] + lines) + "\n")

    if missing:
        print(f"FAIL no log or verdict: {', '.join(missing)}")
        return 1
    print(f"excerpts: {len(SIGNOFF_LOGS) + len(WHOLE_LOGS)} files in {out.relative_to(PROJECT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
