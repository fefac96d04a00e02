Whole sign-off from a fresh clone at c257ecf
============================================

``make signoff`` ran at commit c257ecf in a fresh clone whose ``build/`` started empty, on this
machine's 15 cores, with the tools' thread counts pinned as in ``signoff/signoff.mk``: both
partitions laid out side by side (four threads each), their whole sign-off runs (``-j 4`` each)
beside the top's layout (six threads), the top's whole run (``-j 8``) beside the partitions' own
scripts and the drop of each BIST session, then the rest of the own scripts. It is the first whole
run in which the top lays out on the partitions' budget views (``runs/budget-views.rst``). It
started at 18:28:28 UTC and ended at 21:17:10, 169 minutes in all. Step times, from
``build/signoff_steps.txt``:

===================================== ========= ==========================================
Step                                  Wall (s)  Result
===================================== ========= ==========================================
both partitions to their views         362      done; the bank hands off its timing ECO,
                                                both write their budget views
top layout (beside the two below)      580      done; its timing ECO, flow slack +0.2 ps
                                                setup and +19.5 ps hold on the budget views
``llc_ctrl`` whole sign-off            1,854    SIGNOFF PASS, 26 checks
``llc_bank`` whole sign-off            3,210    SIGNOFF PASS, 26 checks
partitions' own scripts                1,129    scan shift, port skew, drop in each BIST
                                                session and floorplan pass at both
top's drop in each BIST session        1,474    pass
its fault case                         2,872    caught
``llc_slice`` whole sign-off           5,594    SIGNOFF PASS, 28 checks
flat timing                            52       pass
flat timing at partition pins          71       done
budgets                                1        pass: every group within its budget
floorplan and targets of the top       21       pass
top scan shift, routed                 2        pass
top port register skew                 86       pass
four-state run                         0        pass
fault cases                            424      12 of 12 caught
BIST on the routed netlists            28       pass
test tables                            5        pass
hand-off views                         158      pass
ring pins                              0        pass
cell count table                       34       done
bad input of the budget check          3        **fail**: the bad input was no longer bad
                                                (below)
bad inputs of ring pins and BIST       70       each fails as it should
netlist checks
===================================== ========= ==========================================

The run therefore gave SIGNOFF PASS at all three levels, and every own check passed on the real
layouts; the budget check, which failed in the run at 9a07903, passed. One own script failed: the
fault case of the budget check, whose bad input no longer was one. ``make signoff`` exits with an
error and names it. The excerpts of the three sign-off reports, of the flat timing and of the
budget check are in ``runs/excerpts/c257ecf/``, and ``runs/signoff.csv`` holds the figures that
sign-off recorded.

The partitions' DEFs, netlists, LEFs and timing views are byte for byte those of the run at
9a07903, and the top's DEF and netlist those of the budget-view trial (``runs/budget-views.rst``):
the flow repeats exactly at its pinned thread counts. The partitions' GDS files have the same size
as in the run at 9a07903 and differ in 930 bytes, which were not traced in this run; the run at
837fa78 traced the same kind of difference to the date fields of the GDS headers
(``runs/signoff-837fa78.rst``).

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
top reads 11.50 mV on VDD and 12.20 mV on VSS (1.64% and 1.74%) under the workload's power and at
most 6.47 and 6.86 mV in a BIST session; the bank reads at most 2.33 mV and control 3.75 mV. The
budget check's least margins are the banks' ``scan_out*`` at SS (586.2 ps of 600, 13.8 ps
to spare) and their write bus's hold at FF (18.0 ps). The top's port registers of ``clk`` lie
from -23.0 to +24.5 ps of the mean at SS and up to +33.0 ps at FF (``u_ring.stage1_q[40]``),
within the 35 ps of the own skew check, with 2 ps to spare. The hand-off's manifest lists 44 files
of the three levels; it noted the tree as dirty, since ``--record`` had by then rewritten
``runs/signoff.csv`` in the clone.

The coverage, mutant and bench figures of the sign-off reports equal those of the run at 9a07903,
since the RTL and the benches did not change.

Bad input of the budget check
-----------------------------

::

    FAIL  budgets: command bus budget under the flat timing: exit 0, no 'FAIL llc_bank inputs cmd_\*: func slow uses [\d.]+ ps at u_bank\d/cmd_\S+, more than the input delay of 600 ps'

The fault case gives the banks' command inputs a budget of 600 ps outside the bank and expects the
budget check to fail, which it did while the top used up to 685 ps there (run at 9a07903). Laid out
on the budget views, the top uses only 547.3 ps there, so 600 ps was no longer under the flat
timing, and the check rightly passed the spoiled input. The case now takes the flat timing's own
figure from the check's table of the real run and sets the budget 50 ps under it (12d3a12). Run
again on this build with that fix, ``make check-budgets-faults`` caught the spoiled budget of
497 ps (1 passed, 0 failed, in 2 s). That rerun is not part of the whole run, so the bar of one run
in which every own script passes is still not met by a whole run.

What it closes
--------------

* The five budget overruns of the run at 9a07903 are gone: the top, laid out on the partitions'
  budget views, keeps every group within its share (``doc/budgets.rst``). The pending row
  ``own:check-budgets`` comes off.
* The hand-off passes in the whole run, with the chain tracer's fix of 949e864.
* The top has 25,521 cells instead of 29,218, 5,623 hold buffers instead of 9,482, and 3,548 um2 of
  cell area instead of 3,829.

What it costs: the top's setup slack on the real views is +22.7 ps instead of +29.1 ps, flat
setup +20.7 ps instead of +42.1 ps, and the top's furthest port register at FF stands 33.0 ps from
the mean instead of 19.4 ps. The top's flow slack on the budget views, on which its hand-off stops,
is +0.2 ps of setup (its stage report, as ``scripts/flow_slack.py`` reads it).
