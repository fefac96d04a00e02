Whole sign-off from a fresh clone at 90a42c2 (release 1.4)
==========================================================

``make signoff`` ran at commit 90a42c2 in a fresh clone whose ``build/`` started empty, with the
lock beside it, on this machine's 15 cores with the thread counts of ``signoff/signoff.mk``, from
16:48:29 to 19:37:04 UTC (169 minutes), and exited 0. The design and flow are those of the run at
fb37d63 (``runs/signoff-fb37d63.rst``); only a make target for run excerpts and the open-items
text changed since. That run's hand-off and ring pin steps had failed on a full disk; here every
step passed in one run. A clean-clone landing check at 90a42c2 ran beside it, at low priority,
with an empty HOME: 21 passed, 0 failed in 743 s.

The step table is ``runs/excerpts/90a42c2/steps.txt``:

===================================== ========= ==========================================
Step                                  Wall (s)  Result
===================================== ========= ==========================================
both partitions to their views        336       done, both hand off their timing ECOs
top layout                            708       done, its timing ECO
``llc_ctrl`` whole sign-off           1,791     SIGNOFF PASS, 27 checks, the lock among them
``llc_bank`` whole sign-off           3,244     SIGNOFF PASS, 27 checks, the lock among them
partitions' own scripts               1,032     all pass
top's drop in each BIST session       1,255     pass
its fault case                        2,430     caught
``llc_slice`` whole sign-off          5,160     SIGNOFF PASS, 29 checks, the lock among them
flat timing, at partition pins        57, 69    pass
budgets                               1         pass, every group within its budget
top floorplan, scan shift, port skew  4, 2, 89  pass
targets, four-state run               14, 1     pass
fault cases                           503       pass
BIST on the routed netlists           31        pass
test tables                           5         pass
hand-off views                        183       done
ring pins                             0         pass
cell count, hold trace, reset timing  38, 127,  done
                                      170
bad inputs of budgets, ring pins,     2, 1,     each fails as it should
BIST netlist, test tables             67, 10
===================================== ========= ==========================================

Figures
-------

Every recorded figure equals the fb37d63 run's:
the sign-off figures that ``--record`` wrote to ``runs/signoff.csv`` left the committed file
unchanged. The excerpts in ``runs/excerpts/90a42c2/`` of cell count, flat timing, hold trace, port
skew and reset timing differ from those of fb37d63 only in run names, folder paths and step
times; the level verdict excerpts also differ in the lock line, the check counts and times, and
the budgets excerpt in two lines that were not read. The layouts' DEFs were not compared with
fb37d63's, whose build is gone.

==================== ========= ======== ======== ====== ======== =====================
Level                Setup SS  Hold FF  Power    Drop   Cells    Verdict
==================== ========= ======== ======== ====== ======== =====================
``llc_bank``         +29.2 ps  +12.5 ps 97.44 mW 0.67%  23,047   PASS, 27 checks
``llc_ctrl``         +47.4 ps  +12.0 ps 34.36 mW 0.56%  14,430   PASS, 27 checks
``llc_slice``        +145.1 ps +14.2 ps 436.89   1.88%  23,503   PASS, 29 checks
                                        mW
flat                 +55.7 ps  +12.5 ps n/a      n/a    n/a      n/a
==================== ========= ======== ======== ====== ======== =====================

The top's hold buffers are 4,678 and its port register skew +19.7 / +31.6 ps (SS/FF), both
still over the area job's targets (``tb/pending``). The README's tables, ``doc/plan.rst``,
``doc/budgets.rst``, ``doc/test.rst``, the layout pictures and the hand-off views hold the same
figures; the tables and pictures committed from the fb37d63 run were not drawn again from this
run's build.
