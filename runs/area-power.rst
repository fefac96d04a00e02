Area and power recovery
=======================

Release 1.3 signed off every level, but the top held 25,521 cells, 5,623 of them hold buffers,
and the slice 136,488 cells against the planned 119,000. This job kept the specification, the
limits, the RTL and the bench, and took cells out where the plan had traced them to a cause:
the clock at the top's input ports, the scan links between clock gate branches, budget views
that moved a whole port by its worst path, and cells that do nothing for the function. The
baseline is the ``make signoff`` run at 837fa78 (``runs/signoff-837fa78.rst``), the result the
``make signoff`` run at fb37d63 (``runs/signoff-fb37d63.rst``). The release run at 90a42c2
(``runs/signoff-90a42c2.rst``) gave the same recorded figures, with every
own check passing in one run.

Before and after
----------------

Before is the run at 837fa78, after the run at fb37d63. Cells are those of ``make report-cells``,
hold buffers by path those of ``make report-hold`` (grouped as in the plan), power, slack and
drop those of the sign-off reports, clock arrival and port skew those of the own port skew check,
all read from each run's build.

============================================== ========================= =========================
Figure                                         837fa78                   fb37d63
============================================== ========================= =========================
cells, a bank                                  24,086                    23,047
cells, control                                 14,623                    14,430
cells, top                                     25,521                    23,503
cells, slice                                   136,488                   130,121
hold buffers, a bank                           1,662                     884
hold buffers, control                          297                       273
hold buffers, top                              5,623                     4,678
top, input ports to registers                  3,293                     2,578
top, write buffer among itself                 1,336                     1,210
top, partitions' paths                         695                       625
top, other registers                           175                       144
top, registers to output ports                 124                       104
top, on no worst path                          0                         17
extra tie cells (control)                      180                       0
repeater pairs (bank, control, top)            102, 3, 344               9, 0, 19
lockup latches (top)                           0                         100
power, a bank (clock, leakage)                 97.44 (2.66, 2.35) mW     97.44 (2.74, 2.35) mW
power, control (clock, leakage)                34.37 (1.54, 0.65) mW     34.36 (1.54, 0.65) mW
power, slice (top's clock, leakage)            436.94 (1.61, 0.072) mW   436.89 (1.92, 0.051) mW
power, the top's own cells                     12.83 mW                  12.77 mW
top clock at SS, least, mean, most             432.5, 455.5, 480.0 ps    398.3, 404.9, 424.7 ps
top clock at FF, least, mean, most             265.0, 280.6, 313.6 ps    237.7, 251.3, 282.9 ps
port registers from the mean, SS and FF: top   +24.5, +33.0 ps           +19.7, +31.6 ps
bank                                           +14.3, +15.5 ps           +17.2, +13.8 ps
control                                        -5.2, -5.4 ps             -5.1, -5.4 ps
sign-off setup and hold: bank                  +30.8, +12.7 ps           +29.2, +12.5 ps
control                                        +41.2, +11.1 ps           +47.4, +12.0 ps
top, on the partitions' views                  +22.7, +17.3 ps           +145.1, +14.2 ps
flat timing                                    +20.7, +11.7 ps           +55.7, +12.5 ps
drop, worst rail (bank, control, top)          0.64%, 0.56%, 1.88%       0.67%, 0.56%, 1.88%
============================================== ========================= =========================

The top's own power is the slice's less the partitions' and macros' (``power_mw`` less
``macro_power_mw``). The clock tree's power at the top rose with the designed tree's 319 buffers
(266 before), and the bank's with its reordered chains' placement; the cells taken out lowered
leakage and switching.

Cause and fix
-------------

**Port inputs.** Every input's minimum delay is 0 at the register nearest the mean clock
arrival, and the timer takes that clock early and the capturing register's late. With one stock
tree over the top's registers (``-max_skew 30``) and root delay stages that wait for the banks,
the capture clock came 36 to 69 ps after the reference at FF. The top now has a designed tree
(run record Top clock tree, the plan's Clocking section): a tree for each of the north band,
the channel and the south band, one shared branch to the write buffer's clock gates, and a
trunk from ``clk`` to a hub between control and the bank row on M6 and M7, each branch padded
to one target and timed once on a global route. The insertion delay fell from 280.6 to
251.3 ps at FF, and the port registers stand within 19.7 ps (SS) and 31.6 ps (FF)
of the mean. What stays is the derates' share: about a tenth of the insertion delay, some 25 ps at
FF, between the reference clock and the capture clock, which every input bit must still cover
with its own delay. The insertion delay cannot fall far below the banks' own, about 230 ps at SS
behind their clock pins, because the top's registers must see the clock with the banks'.

**Scan links.** Placement stitched the chains before the tree, and the write buffer's registers
hang behind nine clock gates. The chains are now ordered again on the built tree, by clock gate,
leaf buffer and place, with a ``DLLx1`` lockup latch where a chain passes from one gate's branch
to another (100 latches at the top, none in the partitions, which have no clock gates). Run
record Scan chains on the clock tree.

**Budget views.** The top lays out on views of the partitions whose arcs are moved by the
partition's slack against its budget. Each arc now moves by its own slack, the setup part by
the setup slack and the hold part by the hold slack (``doc/budgets.rst``). The hold buffers on
partition paths changed little (675 to 637 in the trial on the release's partitions), because
most of them come from the budgets' minimum delays of 0, which ask the top to meet hold on its
own side of every partition pin.

**Cells the function does not need.** The timing ECO of every level joins the tie cells that tie
one instance with one value (control's 184 write mask ties become 4) and replaces a pair of
repeaters that one cell can do by that cell, unless the merge costs slack. Control now hands off
its ECO, with a hold margin of 0, so that the ECO repairs only real hold misses. The plan's
section on cells names the registers with a tied data input that stay, and why.

**Delay cells in the bank.** The platform's ``*xp*`` pattern bars the delay cells HB1 to HB4
with the small logic cells. The bank's hold repair may now use them (synthesis still may not):
its fakeram inputs need about 50 ps of hold each, which one delay cell gives where two or three
buffers did. The bank's hold buffers fell from 1,662 to 884. The same freedom at the
top gave no fewer cells in the integration trial (23,894 against 23,865), so the top keeps the
platform's list.

Targets of the job
------------------

================================================ ============================ ========
Target (the plan, Area and power targets)        Result                       Met
================================================ ============================ ========
the top at most 1,500 hold buffers               4,678                        no
the slice at most 132,000 cells                  130,121                      yes
the top's and the slice's power below 1.3's      12.77 and 436.89 mW          yes
every level's sign-off slack at least +10 ps     least +12.0 ps (control)     yes
top port registers within 15 ps of the mean      +19.7 ps (SS), +31.6 ps (FF) no
every target of the specification                as in release 1.3            yes
================================================ ============================ ========

The two misses stand in ``tb/pending`` with their figures and causes. Against the hold buffers
four fixes were tried (the designed tree, lockup latches, per-arc budget views, delay cells at the
top), and against the port skew three tree designs (a branch for each gate, one shared gate
branch timed on a global route, and a north band split in two halves). What remains behind the
input ports is the derates' share of the insertion delay, which only a shorter tree in the banks
would lower: the banks' trees run six levels of LVT buffers at about 40 ps each at SS, and SLVT
clock buffers there were not tried.

What did not work
-----------------

* Separate clock branches for each gate of the write buffer: the paths from one entry to the
  next then shared only the trunk and lost their reconvergence credit, and took 3,630 hold
  buffers. One shared gate branch cured that.
* The placement estimate of the long branches on M6 and M7: it put every branch within 9 ps of
  the mean, and routed the north band came out 22 to 35 ps late at FF. Each branch is now timed
  once on a global route, and the furthest port register still stands 31.6 ps from the mean at FF.
* Merging repeater pairs after every repair of the flow: it took more cells out, but the
  partitions lost up to 22 ps of setup and the top missed setup on their views. The merge runs
  in the ECO alone.
* Tie sharing without dont_touch on the shared net: the router's slew repair split the ties
  again.
* Delay cells at the top, as above.
* The hold-buffer totals of the top swing by hundreds from one layout to the next (4,513 to
  6,969 in the clock tree trials, 4,984 to 5,553 in the scan trials), so a change was judged on
  its own class of paths and confirmed on the integrated layout, not on a single total.
