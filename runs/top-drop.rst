Top static drop
===============

The whole run of the top at ad154c6 failed ``ir`` alone. Its report read::

    FAIL  ir   drop/VDD  7.5714 % (at most 2), 53.0 mV at u_ctrl (282.582, 26.547)
               drop/VSS  4.8700 % (at most 2), 34.1 mV at u_ctrl

Cause
-----

The drop analysis takes each hardened partition's power from its own run (control 34.4 mW, a
bank 97.4 mW) and draws it from the point of every M6 supply pin that lies above the partition's
centre. Control's eight VDD pins each took 5 to 9 mA there. Its M6 pins are 0.288 um wide, or
1.3 ohm for each micron, and the nearest M7 strap of the top was 4.5 um away on one side and 6.3 um
on the other, since the core grid's M7 straps stood 10.8 um apart a rail. That alone was about
30 mV. The rest was the top grid itself. The M8 straps were 1.6 um wide every 12.5 um, at 0.4 ohm
a square, and carried the current sideways from the bump columns, which stand 50 um apart a
rail. One M9 strap of 1.6 um under each bump, with the sign-off sources on its centre line,
took all of a bump's current. The top's own cells just south of control read 36 mV.

Fix
---

We changed the top grid alone; the partitions' layouts stay as they were.

* Over every partition a grid of its own puts M7 straps 2.16 um apart a rail, landing on all the
  M6 pins, so no point of a pin is more than about a micron from a via. This replaces the core
  grid's M7 over the partitions. The top's signals keep half of M7 there, and their M7 demand was
  under 4%.
* M8 straps are 1.96 um wide every 6 um, as dense as the 2 um width limit and 1 um wide-metal
  spacing of M8 allow.
* Three M9 straps of 1.96 um stand under each bump pad, 5 um apart, and the sign-off sources are
  five points on each of them along the 16 um pad, since the bump lands on every strap under it.

Each design was judged first by replaying the sign-off command's drop analysis on the routed top
of ad154c6, with the grid rebuilt in OpenROAD from the changed script. The replay reproduced
7.57% on the old grid, and it is VDD only: the rebuilt grid in OpenROAD left the die's bottom
VSS rail unconnected, which the flow's own grid does not.

============================================================ ============
Top grid (replayed on the routed top of ad154c6)             VDD drop
============================================================ ============
as built, M7 10.8 um, M8 1.6 um every 12.5 um, one M9 strap  7.57%
M7 every 3.6 um over the whole die                           5.01%
M7 every 2.16 um over the whole die                          4.12%
dense M8, M9 every 10 um, M7 as built                        4.54%
dense M8, M9 every 10 um, M7 every 3.6 um                    2.38%
dense M8, M9 every 10 um, M7 every 2.16 um                   1.73%
dense M8, three M9 straps a pad, M7 every 3.6 um             2.06%
dense M8, three M9 straps a pad, M7 every 2.16 um            1.36%
dense M8, three M9 straps a pad, M7 0.288 um every 1.8 um    1.67%
dense M8, three M9 straps a pad, M7 2.16 um over partitions  1.76%
============================================================ ============

The finest M7 over the whole die read lowest, but it puts a via stack from M2 to M7 every
1.08 um along every row of the channels, where the top's signals need M3 to M6. We took the last
row, which leaves the channels as they were.

Result
------

The top laid out again at a184d83 with the new grid, on the partitions of c88b24e, and the
sign-off command's ``power`` and ``ir`` checks on it (``--only power,ir``):

========= ================ ================
Net       ad154c6          a184d83
========= ================ ================
VDD       7.57% (53.0 mV)  1.76% (12.3 mV)
VSS       4.87% (34.1 mV)  1.88% (13.2 mV)
========= ================ ================

Both worst points are still at control's centre. Global routing of that layout ended much as
before: 13 congested edges against 16, the tightest area at 84% of what detailed routing can
fill, and M7 at 3.3% of its resources. The flow's setup and hold slack were +93.5 ps and +8.7 ps. The figures of the whole run of the final commit are in signoff-final.rst.
