Whole sign-off from a fresh clone at 9a07903
===========================================

``make signoff`` ran at commit 9a07903 in a fresh clone whose ``build/`` started empty, on this
machine's 15 cores, with the tools' thread counts pinned as in ``signoff/signoff.mk``: both
partitions laid out side by side (four threads each), their whole sign-off runs (``-j 4`` each)
beside the top's layout (six threads), the top's whole run (``-j 8``) beside the partitions' own
scripts and the drop of each BIST session, then the rest of the own scripts. It started at 12:50:57
UTC and ended at 15:32:30, 162 minutes in all. Step times, from ``build/signoff_steps.txt``:

===================================== ========= ==========================================
Step                                  Wall (s)  Result
===================================== ========= ==========================================
both partitions to their views         297      done; the bank hands off its timing ECO
top layout (beside the two below)      555      done; its timing ECO, flow slack +26.0 ps
                                                setup and +18.1 ps hold
``llc_ctrl`` whole sign-off            1,737    SIGNOFF PASS, 26 checks
``llc_bank`` whole sign-off            2,978    SIGNOFF PASS, 26 checks
partitions' own scripts                1,127    scan shift, port skew, drop in each BIST
                                                session and floorplan pass at both
top's drop in each BIST session        1,423    pass
its fault case                         2,754    caught
``llc_slice`` whole sign-off           5,482    SIGNOFF PASS, 28 checks
flat timing                            52       pass
flat timing at partition pins          68       done
budgets                                1        **fail**: 11 figures over their budgets
floorplan and targets of the top       23       pass
top scan shift, routed                 4        pass
top port register skew                 100      pass
four-state run                         0        pass
fault cases                            435      12 of 12 caught
BIST on the routed netlists            26       pass
test tables                            6        pass
hand-off views                         108      **fail**: chain tracing stopped (below)
ring pins                              1        pass
cell count table                       40       done
bad inputs of budgets, ring pins and   72       each fails as it should
BIST netlist checks
===================================== ========= ==========================================

The run therefore gave SIGNOFF PASS at all three levels, and two of its own scripts failed:
``make check-budgets`` and ``make handoff``. ``make signoff`` exits with an error and names both.
The excerpts of the three sign-off reports, of the flat timing and of the budget check are in
``runs/excerpts/``, and ``runs/signoff.csv`` holds the figures that sign-off recorded.

Figures
-------

=================== ============ ============ ============ ====================================
Figure              ``llc_bank`` ``llc_ctrl`` ``llc_slice`` Read from
=================== ============ ============ ============ ====================================
setup slack, SS     +30.8 ps     +41.2 ps     +29.1 ps     sign-off ``slack``, every mode
hold slack, FF      +12.7 ps     +11.1 ps     +18.3 ps     sign-off ``slack``, every mode
static drop         0.64%        0.56%        1.88%        sign-off ``ir`` (worst rail; limits
                                                           1%, 1% and 2%)
port register skew  13.6 ps      4.5 ps       16.4 ps      sign-off ``clocks`` at SS (bound
                                                           55.6 ps)
utilization         54.4%        53.2%        n/a          ``make check-targets``
SLVT share          10.4%        0.1%         9.3%         ``make check-targets`` (at most 32%)
lines, branches     100%, 100%   99.1%, 98.6% 99.5%, 99.2% sign-off ``coverage``
mutants (all,       30 of 30,    29 of 30,    29 of 30,    sign-off ``mutants``
control logic)      18 of 20     19 of 20     20 of 20
cells, final        24,086 each  14,623       29,218       ``make report-cells`` (140,185 over
                                                           the slice)
=================== ============ ============ ============ ====================================

The top's slack is timed on the partitions' views. Flat timing of every level with sign-off's
parasitics gives +42.1 ps setup (``func`` and ``mbist`` at SS) and +11.7 ps hold (FF). The die is
565.056 x 515.16 um, 291,094 um2 against the goal of 294,000. The own drop check of the top reads
11.50 mV on VDD and 12.20 mV on VSS (1.64% and 1.74%) under the workload's power and at most
6.47 and 6.86 mV in a BIST session; the bank reads at most 2.33 mV and control 3.75 mV. DRC ran on
593 of the top's 2,964 windows that sign-off draws. The top's port registers of ``clk`` lie from
-20.1 ps (SS) to +19.4 ps (FF) of the mean, within the 35 ps of the own skew check.

Hand-off
--------

::

    Error: scan_order.tcl, 165 chain 75 passes rebuffer19245 (CKINVDCx12_ASAP7_75t_SL), which is no buffer or inverter

The script that traces the top's scan chains for the hand-off knew buffers and inverters by the
names BUF, HB and INV. The top's repair put the kit's clock inverter CKINVDCx12 on chain 75 (a
data net; the routed scan shift passed through it). The tracer now takes CKINVDC as an inverter
(949e864). ``make handoff HANDOFF_LAYOUTS=`` with that fix on the same build then passed in 66 s:
the ring pins line up and the manifest lists 44 files of the three levels. That rerun is not part
of the whole run.

Budgets
-------

``make check-budgets`` failed on five groups, every one with slack on the flat path::

    FAIL llc_bank outputs bresp_*: func slow uses 856.6 ps at u_bank0/bresp_valid, more than the output delay of 790 ps
    FAIL llc_bank inputs wbus_*: func slow uses 849.1 ps at u_bank3/wbus_be[3], more than the input delay of 811 ps
    FAIL llc_ctrl outputs ready: func slow uses 557.2 ps at u_ctrl/ready, more than the output delay of 400 ps
    FAIL llc_ctrl outputs qry_valid qry_kind* qry_addr* qry_qid*: func slow uses 699.8 ps at u_ctrl/qry_kind[0], more than the output delay of 680 ps
    FAIL llc_bank outputs scan_out*: func fast hold need 2.8 ps at u_bank0/scan_out[10], more than the minimum output delay of 0 ps allows

(the same in ``mbist``, and the scan output also in ``shift``). Control's write buffer state,
which failed at b6c443a, now passes at its new budget of 680 ps.

Diagnosis. The top is laid out on the partitions' real timing views, which give it the time that
each partition really spends behind a port. Its repair stops at a positive slack on the whole
path, and so it used the time that a partition left over: ``ready`` has 457 ps of slack inside
control against its budget, and the top's path from it to ``u_cfg.ready_q`` in the north band
took 557 ps, with 313 ps of flat slack. The banks' responses pass the top's hold buffers on their
way to the return select, and the write bus's worst path runs from ``u_wbuf.second_q`` through a
buffer with 42 loads and eight inverters in series to ``u_bank3/wbus_be[3]``. None of this shows in the
top's flow slack, sign-off's slack or flat timing, all of which pass; the budget is what a
partition was signed off against, and a partition laid out again to its full budget would then
fail at the top.

Moving these budgets again would chase the top's layout, as the move of the query outputs from
620 to 680 ps after b6c443a did (they now take 699.8 ps). The fix is in the top's flow: it now
lays out against budget views of the partitions (``scripts/budget_view.py``), in which each
port's arcs move by the partition's slack there against its budget, so that the top's repair
keeps to its own share. ``runs/budget-views.rst`` records the trial on this run's partitions.
