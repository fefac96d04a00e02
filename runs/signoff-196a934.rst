Whole sign-off from a fresh clone at 196a934 (release 1.5)
==========================================================

``make signoff`` ran at commit 196a934 in a fresh clone whose ``build/`` started empty, with the
lock beside it, on this machine's 15 cores with the thread counts of ``signoff/signoff.mk``, from
06:14:02 to 08:29:06 UTC on 2026-12-23 (135 minutes), and exited 0. The design, constraints and
flow are those of release 1.4 (the run at 90a42c2, ``runs/signoff-90a42c2.rst``). Since then the
documents, the run records, the text of the open items and the sign-off gate changed; in the gate,
each run starts its step table afresh and reads only the lines from the table's last commit line
on. This run's table holds its own lines alone, and the gate found every step passed in them.

The step table is ``runs/excerpts/196a934/steps.txt``:

===================================== ========= ==========================================
Step                                  Wall (s)  Result
===================================== ========= ==========================================
both partitions to their views        337       done, both hand off their timing ECOs
top layout                            785       done, its timing ECO
``llc_ctrl`` whole sign-off           1,953     SIGNOFF PASS, 27 checks, the lock among them
``llc_bank`` whole sign-off           2,967     SIGNOFF PASS, 27 checks, the lock among them
partitions' own scripts               887       all pass
top's drop in each BIST session       1,267     pass
its fault case                        2,425     caught
``llc_slice`` whole sign-off          3,886     SIGNOFF PASS, 29 checks, the lock among them
flat timing, at partition pins        41, 51    pass
budgets                               1         pass, every group within its budget
top floorplan, scan shift, port skew  2, 2, 65  pass
targets, four-state run               10, 0     pass
fault cases                           321       pass
BIST on the routed netlists           21        pass
test tables                           3         pass
hand-off views                        110       done
ring pins                             0         pass
cell count, hold trace, reset timing  28, 85,   done
                                      111
bad inputs of budgets, ring pins,     1, 1,     each fails as it should
BIST netlist, test tables             52, 8
===================================== ========= ==========================================

Figures
-------

Every recorded figure equals release 1.4's: the sign-off figures that ``--record`` wrote to
``runs/signoff.csv`` left the committed file unchanged. Against ``runs/excerpts/90a42c2/``, the
excerpts in ``runs/excerpts/196a934/`` differ as follows, and in nothing else:

* the three level verdict excerpts: the check times and the order in which the checks finished
  (the same lines, sorted, are equal once the times are taken off);
* flat timing and budgets: the clone's folder name; hold trace and port skew: the folder name
  and their own run times;
* cell count and reset timing: only the header line that names the run;
* the step table: this run's commit line and times.

On this run's build, after the run and not part of it: ``make layout-pictures`` drew the four
layout pictures in ``doc/figures/`` byte for byte as committed from the run at fb37d63, and
``make budget-tables`` wrote the tables of ``doc/budgets.rst`` as committed. The DEFs were not
compared with another run's, whose builds are gone.

==================== ========= ======== ======== ====== ======== =====================
Level                Setup SS  Hold FF  Power    Drop   Cells    Verdict
==================== ========= ======== ======== ====== ======== =====================
``llc_bank``         +29.2 ps  +12.5 ps 97.44 mW 0.67%  23,047   PASS, 27 checks
``llc_ctrl``         +47.4 ps  +12.0 ps 34.36 mW 0.56%  14,430   PASS, 27 checks
``llc_slice``        +145.1 ps +14.2 ps 436.89   1.88%  23,503   PASS, 29 checks
                                        mW
flat                 +55.7 ps  +12.5 ps n/a      n/a    n/a      n/a
==================== ========= ======== ======== ====== ======== =====================

The top's hold buffers are 4,678 and its port register skew +19.7 / +31.6 ps (SS/FF), both still
over the area job's targets (``tb/pending``).
