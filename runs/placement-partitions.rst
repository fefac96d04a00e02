First placement of the partitions
=================================

Both partitions were taken from the RTL of that day through synthesis, floorplan, grid, macro and
pin placement, scan flop swap, global and detailed placement, at 1.111 ns with the slow corner,
35 ps of setup uncertainty and 5% derates. Clocks were ideal.

================ ============ ========== ========= =========== ==========
Level            Stage        WNS (ps)   TNS (ps)  Utilization Cells
================ ============ ========== ========= =========== ==========
llc_bank         global place -79.0      -268      54%         18,997
llc_bank         detail place +33.5      0         56%         21,876
llc_ctrl         detail place -36.9      n/a       57%         12,799
llc_ctrl         detail place +2.4       0         57%         14,223
================ ============ ========== ========= =========== ==========

Cell counts are the synthesized netlist at global placement and the placed cells without taps
after detailed placement.

The bank's worst paths after repair were its ``scan_out`` outputs and the ``wbus_valid`` enable
of the write bus registers, which fans out to about 544 pins with 300 ps inside the bank. Both
close, but the enable is the tightest real path and the first one to relieve if the budget moves.

In control the ``scan_out`` ports missed by 36.9 ps. Their chains end 40 to 50 um from their
ports in the middle of the north edge, and the budget leaves 226 ps inside. We buffered every scan
port and put a buffer after each chain's last flop, which brought the partition to +2.4 ps.

Scan chains came out as 16 chains of 231 to 234 flops in the bank and 10 of 307 to 308 in
control. Static drop with every macro at its assumed power was 0.32% (VDD) and 0.26% (VSS) in the
bank and 0.49% and 0.35% in control, against the partition share of 1%.

Not checked in these runs: hold, shift-mode timing, the clock tree and anything after it.
Control's utilization after placement (57%) is over its 52% target, which the core size must
follow once the RTL settles.
