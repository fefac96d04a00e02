Scan chains on the clock tree
=============================

The top of release 1.3 held 5,623 hold buffers, and 1,040 of them stood on scan links inside the
write buffer: paths from one register's ``QN`` to the next register's ``SI``. Placement stitched
the chains before the clock tree existed, and the write buffer's registers hang behind nine clock
gates (eight entries and the head) whose branches part near the root. A link between two branches
sees the skew and the 5% derates of every stage that the two clock paths do not share.

Fix
---

``flow/common/scan_restitch.tcl`` runs in each level's post-tree hook, just before the timing
repair. Each chain keeps the flops that placement gave it and takes them again by clock gate, by
leaf buffer and then by place, from its ``scan_in`` port onwards. Where a chain still passes from
one gate's branch to another's, a ``DLLx1`` lockup latch stands between the two flops, clocked
from the net of the flop before it. It is open while the clock is low, so the link gets half a
period of hold. In the flow's timing at CTS on the first layout:

::

    scan_lockup_74_0/D   hold  +28.2 ps (FF), setup +405.1 ps (SS), no time borrowed
    scan_lockup_74_0/Q   to u_wbuf.g_entry[7].data_q[11]/SI: hold +556.6 ps, setup +374.7 ps

The step placed 100 latches at the top, nine on each of the chains 74 to 84 and one on chain 85
(191 gate changes in the placement order before). The partitions have no clock gates, so there
the step only orders the chains, and no latch is placed. A chain's head gets no latch, since the
hold of a ``scan_in`` port counts from the early reference clock of the port budgets, and a latch
on the head flop's clock closes on the same edge.

The first layout with the step failed sign-off's ``electrical`` group on one port:

::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: qry_rsp_valid

That port has reached an AND gate straight from its pin since global placement, in the release
too. The release passed only because the hold repair after the tree put a buffer on it. The top's
scan script now buffers every signal port whose net holds logic and no buffer (14 ports:
``qry_credit``, ``qry_rsp[0]`` to ``qry_rsp[11]`` and ``qry_rsp_valid``), and keeps those buffers
from removal.

Results
-------

All tops below are laid out on the release 1.3 partition views
(``BANK_VIEWS``/``CTRL_VIEWS`` of the release build). The control top is the same source as the
second one with the restitch line taken out of the hook, so the two share every step up to the
clock tree and differ only in the restitch. Hold buffers are counted in the top's final netlist,
and the groups come from ``make report-hold``: the release's and the first top's on sign-off's
extraction, the second and the control's on the flow's own extraction of the ECO stage.

==================================  =============  ===============  ================  ============================
Top                                 Release 1.3    Restitch, first  Restitch, second  Control
==================================  =============  ===============  ================  ============================
Source                              837fa78        fe32df1          74f07fa           74f07fa without the restitch
Hold buffers                        5,623          4,984            5,553             7,431
Write buffer among itself           1,336          808              1,966             3,443
of which on links ending at ``SI``  1,040          550              466               1,306
All links ending at ``SI``          1,256          802              755               1,619
Lockup latches                      0              100              100               0
Top cells                           25,521         24,354           24,895            27,106
Flow slack at 7_eco, setup / hold   +0.2 / +19.5   +1.0 / +18.9     +2.0 / +14.5      +2.8 / +9.5
Sign-off slack, setup / hold        +22.7 / +17.3  +41.7 / +20.3    +89.0 / +18.5     not run
Scan shift, routed                  pass           pass             pass              not run
==================================  =============  ===============  ================  ============================

The ``SI`` links of the write buffer lose about half their buffers in both layouts with the
restitch. Those left are mostly one buffer on a link between flops on the same leaf net, where
the bare link keeps about 22 ps and the top's ECO asks for 20 ps plus what the flow's timer reads
short. The totals are dominated by other paths, and they move a lot between layouts: the second
placement (with the 14 port buffers) left the repair after global routing stalled on the banks'
chains to ``scan_out[10]`` and ``scan_out[1]`` (``RSZ-0064``), and it placed 2,885 hold buffers
there against 1,966 on the first, many of them on the write buffer's functional paths (1,500 on
paths to ``D`` against 258). On that same placement without the restitch the repair after the
tree placed 1,455 and the one after global routing 4,302. There the restitch saved 1,878 hold
buffers and 2,211 cells: 840 on the write buffer's ``SI`` links and 637 on its functional paths,
where the repair after global routing converged sooner with fewer scan endpoints to mend.

Checks on the second top (74f07fa): scan shift through all 90 chains of the routed netlists
(``make check-scan-shift-routed-llc_slice``), equivalence of its final netlist with ``scan_en``
at 0 (``make equivalence-llc_slice STAGE=final``), ``check-floorplan-llc_slice``, ``check-targets``,
``check-port-skew-llc_slice`` (-18.9 / +17.2 ps at SS / FF) and ``check-test-tables`` passed,
and so did the sign-off groups ``slack``, ``clocks``, ``structure`` (100 latches listed),
``electrical``, ``crossings``, ``sdc`` and ``constrained``, each with its own ``--out``. The
first top passed the same groups but ``electrical``. ``tests/scan/lockup_fault.py`` moved one
latch of the second top to another branch's clock net, and the table script failed on it.

The partitions were laid out once each with the step (4 minutes each), not handed off and not
signed off:

========================  =============  =============  ============  ============
Figure                    Bank, 1.3      Bank, now      Control, 1.3  Control, now
========================  =============  =============  ============  ============
Hold buffers              1,662          1,564          297           272
Cells                     24,086         23,736         14,623        14,616
Flow slack, setup / hold  +30.8 / +13.1  +33.1 / +12.9  +22.7 / +8.9  +47.5 / +8.4
========================  =============  =============  ============  ============

The bank is counted at its ECO (7_eco) and control at 6_final, as each hands off. Scan shift
through every chain of both netlists and their equivalence with ``scan_en`` at 0 passed.

Not done: a whole ``make signoff`` on any of these layouts, the partitions' hand-off and sign-off,
``make report-cells`` over the new levels, flat timing and the budget check.
