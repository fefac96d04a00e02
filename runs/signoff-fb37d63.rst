Whole sign-off from a fresh clone at fb37d63
============================================

``make signoff`` ran at commit fb37d63 in a fresh clone whose ``build/`` started empty, on this
machine's 15 cores with the thread counts of ``signoff/signoff.mk``, from 04:52:45 to about
07:13 UTC (140 minutes). It is the first whole run of the area and power job
(``runs/area-power.rst``): the designed clock tree at the top, scan chains ordered on the tree
with lockup latches, per-arc budget views, shared tie cells and merged repeater pairs in every
level's timing ECO, control handing off its ECO, and delay cells in the bank's hold repair.
Every level's DEF came out byte for byte that of the integration layout made from the same
sources before the run. The step table is ``runs/excerpts/fb37d63/steps.txt``:

===================================== ========= ==========================================
Step                                  Wall (s)  Result
===================================== ========= ==========================================
both partitions to their views        308       done, both hand off their timing ECOs
top layout                            699       done, its timing ECO
``llc_ctrl`` whole sign-off           1,669     SIGNOFF PASS, 26 checks
``llc_bank`` whole sign-off           2,613     SIGNOFF PASS, 26 checks
partitions' own scripts               936       all pass
top's drop in each BIST session       1,198     pass
its fault case                        2,370     caught
``llc_slice`` whole sign-off          4,453     SIGNOFF PASS, 28 checks
flat timing, at partition pins        46, 55    pass (+55.7 ps setup, +12.5 ps hold)
budgets                               1         pass, every group within its budget
top floorplan, scan shift, port skew  3, 3, 63  pass
targets, four-state run               15, 0     pass
fault cases                           373       12 of 12 caught
BIST on the routed netlists           22        pass
test tables                           3         pass
hand-off views                        73        failed: the disk was full
ring pins and its bad input           0, 1      failed: no hand-off views
cell count, hold trace, reset timing  30, 95,   done
                                      165
bad inputs of budgets, BIST netlist,  1, 65, 8  each fails as it should
test tables
===================================== ========= ==========================================

The machine's disk filled during the hand-off step (``cp: ... No space left on device`` while
copying control's TT parasitics), with earlier sessions' builds beside the run's. Those were
deleted, the hand-off folder of the run was removed, and ``make handoff``, ``make
check-ring-pins`` and ``make check-ring-pins-faults`` ran again on the run's build: the hand-off
wrote its 44 files (149 s), the ring pin check passed (288 pairs line up) and its bad input was
caught. ``make signoff`` itself exited 1 on those three steps; every other step passed in the
run. The logs' last lines are in ``runs/excerpts/fb37d63/rerun_steps.txt``.

Figures
-------

==================== ========= ======== ======== ====== ======== =====================
Level                Setup SS  Hold FF  Power    Drop   Cells    Verdict
==================== ========= ======== ======== ====== ======== =====================
``llc_bank``         +29.2 ps  +12.5 ps 97.44 mW 0.67%  23,047   PASS, 26 checks
``llc_ctrl``         +47.4 ps  +12.0 ps 34.36 mW 0.56%  14,430   PASS, 26 checks
``llc_slice``        +145.1 ps +14.2 ps 436.89   1.88%  23,503   PASS, 28 checks
                                        mW
==================== ========= ======== ======== ====== ======== =====================

The top is timed on the partitions' views. Its setup slack rose from +22.7 ps in release 1.3, where
the budget views moved a partition output's arcs at SS by the port's setup slack alone; the
per-arc views, the new tree and the new layout all changed the paths, and this run does not
separate their shares. ``report-reset`` gives the reset's
timing: recovery at the synchronizers' pins +943.3 ps (SS) against the 1,000 ps bound of the
reset port, removal unchecked (the reset ports carry no hold check), and the core reset's
release at least +55.2 ps of setup and +16.9 ps of hold at every level and mode
(``runs/excerpts/fb37d63/reset_timing.txt``). The sign-off command recorded the figures in
``runs/signoff.csv``. The lock compare was not applicable in the clone, which had no lock beside
it; ``signoff run ... --only lock`` passes at every level in the repository.
