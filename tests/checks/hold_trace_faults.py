#!/usr/bin/env python3
"""The hold trace's report reader on small made-up reports: read whole, and refused when a path is cut"""

import sys
import tempfile
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(PROJECT / "scripts"))

from hold_trace import CheckError, blocks, clock_offsets, end_group, start_group  # noqa: E402

# A path from an input port through two hold buffers, with its clocks expanded, and one from a
# partition whose long endpoint name wraps onto the next line, as the timer writes them
EXPANDED = """[WARNING STA-1010] No common period was found between clocks clk and cfg_clk.
Startpoint: wdat_data[3] (input port clocked by clk)
Endpoint: u_wbuf.wdat_data_q[3]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: min

 Delay   Time   Description
-------------------------------------------------------
   0.0    0.0   clock clk (rise edge)
  13.5   13.5 ^ clk (in)
 231.1  244.6 ^ clkbuf_leaf_53_clk/Y (BUFx12f_ASAP7_75t_L)
   1.8  244.6 ^ u_wbuf.wdat_data_q[211]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.0  244.6 v input external delay
  16.1  260.7 v wdat_data[3] (in)
  25.4  286.0 v input421/Y (BUFx2_ASAP7_75t_R)
  26.3  312.3 v hold23430/Y (BUFx2_ASAP7_75t_R)
  11.7  324.0 v hold23431/Y (BUFx2_ASAP7_75t_R)
   0.0  324.0 v u_wbuf.wdat_data_q[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        324.0   data arrival time

   0.0    0.0   clock clk (rise edge)
  15.5   15.5 ^ clk (in)
 264.2  279.7 ^ clkbuf_leaf_7_clk/Y (BUFx8_ASAP7_75t_L)
   3.5  283.2 ^ u_wbuf.wdat_data_q[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   8.0  291.2   clock uncertainty
   0.0  291.2   clock reconvergence pessimism
   6.0  297.2   library hold time
        297.2   data required time
-------------------------------------------------------
        297.2   data required time
       -324.0   data arrival time
-------------------------------------------------------
         26.8   slack (MET)


Startpoint: u_bank0 (rising edge-triggered flip-flop clocked by clk)
Endpoint: u_bist.fail_q[12]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: min

 Delay   Time   Description
-------------------------------------------------------
   0.0    0.0   clock clk (rise edge)
 116.2  116.2   clock network delay (propagated)
   0.0  116.2 ^ u_bank0/clk (llc_bank)
 192.9  309.2 v u_bank0/bist_fail[12] (llc_bank)
  14.3  323.5 v hold7/Y (BUFx2_ASAP7_75t_R)
   0.0  323.5 v u_bist.fail_q[12]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        323.5   data arrival time

   0.0    0.0   clock clk (rise edge)
 198.9  198.9   clock network delay (propagated)
   8.0  206.9   clock uncertainty
        206.9 ^ u_bist.fail_q[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   6.0  212.9   library hold time
        212.9   data required time
-------------------------------------------------------
        212.9   data required time
       -323.5   data arrival time
-------------------------------------------------------
        110.6   slack (MET)

"""


def main():
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        good = Path(folder) / "good.rpt"
        good.write_text(EXPANDED)
        read = blocks(good)
        holds = [[pin.split("/")[0] for _, _, pin in path[4] if pin.startswith("hold")] for path in read]
        groups = [(start_group(path[0], path[1]), end_group(path[2], path[3])) for path in read]
        if [path[5] for path in read] != [26.8, 110.6] or holds != [["hold23430", "hold23431"], ["hold7"]]:
            failures.append(f"whole report read as slacks {[path[5] for path in read]} and buffers {holds}")
        if groups != [("port wdat_data", "registers u_wbuf"), ("partition llc_bank", "registers u_bist")]:
            failures.append(f"whole report grouped as {groups}")
        offsets, skipped = clock_offsets(good)
        if skipped != 1 or [round(value[0], 1) for value in offsets.get("port wdat_data", [])] != [38.6]:
            failures.append(f"clock offsets read as {dict(offsets)} with {skipped} left out")

        cut = Path(folder) / "cut.rpt"
        cut.write_text(EXPANDED.replace("         26.8   slack (MET)\n", ""))
        try:
            blocks(cut)
            failures.append("a path without its slack line was read")
        except CheckError as error:
            print(f"cut path refused as it should be: {error}")

        empty = Path(folder) / "empty.rpt"
        empty.write_text("[WARNING STA-1010] No common period was found between clocks clk and cfg_clk.\n")
        try:
            blocks(empty)
            failures.append("a report without paths was read")
        except CheckError as error:
            print(f"empty report refused as it should be: {error}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("hold trace reader: whole report read, cut and empty reports refused")
    return 0


if __name__ == "__main__":
    sys.exit(main())
