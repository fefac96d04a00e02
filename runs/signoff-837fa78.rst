Whole sign-off from a fresh clone at 837fa78
============================================

``make signoff`` ran at commit 837fa78 in a fresh clone whose ``build/`` started empty, on this
machine's 15 cores, with the tools' thread counts pinned as in ``signoff/signoff.mk``: both
partitions laid out side by side (four threads each), their whole sign-off runs (``-j 4`` each)
beside the top's layout (six threads), the top's whole run (``-j 8``) beside the partitions' own
scripts and the drop of each BIST session, then the rest of the own scripts. It is the first whole
run with the budget check's fault case as fixed in 12d3a12. It started at 22:00:54 UTC and ended
at 00:15:46, 135 minutes in all. Step times, from ``build/signoff_steps.txt``:

===================================== ========= ==========================================
Step                                  Wall (s)  Result
===================================== ========= ==========================================
both partitions to their views         243      done; the bank hands off its timing ECO,
                                                both write their budget views
top layout (beside the two below)      428      done; its timing ECO
``llc_ctrl`` whole sign-off            1,616    SIGNOFF PASS, 26 checks
``llc_bank`` whole sign-off            2,590    SIGNOFF PASS, 26 checks
partitions' own scripts                894      scan shift, port skew, drop in each BIST
                                                session and floorplan pass at both
top's drop in each BIST session        1,121    pass
its fault case                         2,397    caught
``llc_slice`` whole sign-off           4,346    SIGNOFF PASS, 28 checks
flat timing                            48       pass
flat timing at partition pins          62       done
budgets                                1        pass: every group within its budget
floorplan and targets of the top       2, 16    pass
top scan shift, routed                 2        pass
top port register skew                 64       pass
four-state run                         0        pass
fault cases                            415      12 of 12 caught
BIST on the routed netlists            31       pass
test tables                            5        pass
hand-off views                         164      pass; 44 files, tree clean
ring pins                              1        pass
cell count table                       32       done
bad input of the budget check          2        caught (1 passed, 0 failed)
bad inputs of ring pins and BIST       1, 65    each fails as it should
netlist checks
===================================== ========= ==========================================

The run gave SIGNOFF PASS at all three levels, and every own script passed: ``make signoff``
exited 0 with no step failing. This is the bar of issue 8's fourth item, one whole run from a
fresh clone in which both hold. The excerpts of the three sign-off reports, of the flat timing and
of the budget check are in ``runs/excerpts/837fa78/``. The sign-off command's ``--record`` wrote
``runs/signoff.csv`` in the clone with the same 50 lines as the copy committed from the run at
c257ecf, so the hand-off's manifest found the tree clean this time.

The machine ran the flow faster than in the run at c257ecf (135 minutes against 169; the top's
whole sign-off 4,346 s against 5,594) with the same thread counts; the results did not change.
The partitions' DEFs and the top's DEF, read after the layout steps, are byte for byte those of
the run at c257ecf, and so are the figures below: the same layouts, signed off again. The logs of
every own check are line for line those of that run, apart from paths and times, except the
budget check's fault case, the one that changed, and so are the three sign-off reports
(``report.json``) apart from times and the partitions' GDS checksums. The top's GDS is byte for
byte that run's; the partitions' GDS files have the same sizes and differ in 1,434 bytes (bank)
and 930 (control), every one of them in the date fields of the library and structure headers
(GDS records BGNLIB and BGNSTR), as a walk over the files' records shows.

Figures
-------

=================== ============ ============ ============= ====================================
Figure              ``llc_bank`` ``llc_ctrl`` ``llc_slice`` Read from
=================== ============ ============ ============= ====================================
setup slack, SS     +30.8 ps     +41.2 ps     +22.7 ps      sign-off ``slack``, every mode
hold slack, FF      +12.7 ps     +11.1 ps     +17.3 ps      sign-off ``slack``, every mode
static drop         0.64%        0.56%        1.88%         sign-off ``ir`` (worst rail; limits
                                                            1%, 1% and 2%)
utilization         54.4%        53.2%        n/a           ``make check-targets``
SLVT share          10.4%        0.1%         18.4%         ``make check-targets`` (at most 32%)
mutants (all,       30 of 30,    29 of 30,    29 of 30,     sign-off ``mutants``
control logic)      18 of 20     19 of 20     20 of 20
power               97.4 mW      34.4 mW      436.9 mW      sign-off ``power``
cell area           3,319 um2    2,264 um2    3,548 um2     sign-off figures
cells, final        24,086 each  14,623       25,521        ``make report-cells`` (136,488 over
                                                            the slice)
=================== ============ ============ ============= ====================================

The top's slack is timed on the partitions' real views. Flat timing of every level with
sign-off's parasitics gives +20.7 ps setup (``func`` and ``mbist`` at SS) and +11.7 ps hold (FF).
The die is 565.056 x 515.16 um, 291,094 um2 against the goal of 294,000. The own drop check of the
top reads 11.50 mV on VDD and 12.20 mV on VSS (1.64% and 1.74%) under the workload's power. The
budget check's least margins are the banks' ``scan_out*`` at SS (586.2 ps of 600, 13.8 ps to
spare) and their write bus's hold at FF (18.0 ps). The top's port registers of ``clk`` lie from
-23.0 to +24.5 ps of the mean at SS and up to +33.0 ps at FF (``u_ring.stage1_q[40]``), within the
35 ps of the own skew check. The budget check's fault case set the banks' command input
budget 50 ps under the 547.3 ps that the flat timing uses there, and the check failed on it, as
it should.

After the run, ``make report-hold``, ``make budget-tables`` and ``make layout-pictures`` ran on its
build (not part of the whole run) to write the hold trace, ``doc/budgets.rst`` and the pictures in
``doc/figures/`` from it.

What it closes
--------------

* The pending row ``own:check-budgets-faults`` comes off: the fault case passed in the whole run.
  It leaves one row, ``own:report-cells``, added after the run: the slice's 136,488 cells stand
  15% over the specification's about 119,000, and the cells that the function does not need are
  not removed.
* Issue 8's fourth item: SIGNOFF PASS at every level and every own script passing, in one
  ``make signoff`` from a fresh clone at a named commit.

What stays open is listed in the README: the cells that the function does not need (180 tie cells
in control, 755 repeater pairs) are counted but not removed, and the listed weaknesses stand.
