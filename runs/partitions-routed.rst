Partitions routed, then resized to their utilization targets
============================================================

The first routed runs of both partitions closed timing and routed clean, but two of the
floorplan targets failed the project's own check: control placed at 56.6% against 52%, and both
partitions had small M1 and M2 supply pins besides their M6 straps.

The supply pins came from the grid generator, which makes a pin of every grid shape that touches
the die edge. The M1 and M2 rails run out to the east and west edges, where the core equals the
die, so each rail end became a pin, and the abstract carried them to the top. A step after the
grid now rebuilds each supply pin from its M6 shapes only. Rails and vias are unchanged.

The cores were sized from the synthesized area, and placement adds repair buffers, so the
placed utilization came out high. They are now sized from the placed cell area:

* bank: (3,102 um2 of cells + 25,584 um2 of macros) / 0.54 over 402.84 um of rows gives
  131.87 um,
* control: (2,199 + 643) / 0.52 over 41.58 um of rows gives 131.44 um.

======================= ============ ============ ============ ============
Figure                  bank before  bank after   ctrl before  ctrl after
======================= ============ ============ ============ ============
die (um)                128.4 x 403.4 131.9 x 403.4 121.0 x 42.1 131.4 x 42.1
placed utilization      55.5%        54.0%        56.5%        52.1%
routed utilization      56.1%        54.6%        58.0%        53.7%
supply pins             M1, M2, M6   M6           M1, M2, M6   M6
setup slack, slow (ps)  +7.6         +19.0        +43.9        +48.4
hold slack, fast (ps)   +9.2         +5.5         +9.3         +11.3
TNS                     0            0            0            0
router violations       0            0            0            0
global-route overflow   5 to 9       3            0 to 1       0
======================= ============ ============ ============ ============

Slack figures are the sign-off command's (``--only slack,electrical,clocks,placement,macros,
grid,routing``; every listed check passed on both partitions after the change, in 9.7 and
7.2 minutes). The earlier column comes from the first whole runs, which failed bench, coverage,
mutants, gatesim, power, ir and record because the partition configurations lacked the models of
the other partition's macros; that was mended in the configurations and is not a layout fault.

Along the way the control regfiles were turned upright, since on their sides their pins could
only be reached from M5 and detailed routing stopped at 3,543 violations. Stacked bank macros
keep ten M4 tracks apart, which cleared 14 spacing violations. Each SRAM clock pin now hangs on
a short buffer chain from the tree net whose arrival best matches the registers, after hanging
it on the nearest leaf cost 2,287 hold buffers in the bank.

Not run on the resized layouts: DRC, LVS, power, IR and the bench groups of sign-off. The bank's
fast-corner hold margin fell to 5.5 ps.
