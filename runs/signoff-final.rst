Whole sign-off from a fresh clone
=================================

``make signoff`` ran at commit b6c443a in a fresh clone whose ``build/`` started empty, with the
tools' thread counts pinned: both partitions laid out side by side (four threads each), their
whole sign-off runs (``-j 4`` each) beside the top's layout (six threads), the top's whole run
(``-j 8``) beside the partitions' own scripts, then the rest of the own scripts. It started at
05:48 UTC and ended at 08:23, 155 minutes in all. Step times, from ``build/signoff_steps.txt``:

===================================== ========= ==========================================
Step                                  Wall (s)  Result
===================================== ========= ==========================================
both partitions to their views         374      done
``llc_ctrl`` whole sign-off            2,182    SIGNOFF PASS, 26 checks
``llc_bank`` whole sign-off            3,491    SIGNOFF FAIL on ``slack`` (hold -0.28 ps)
top layout (beside the two above)      758      done
``llc_slice`` whole sign-off           4,936    SIGNOFF FAIL on ``levels`` alone
partitions' own scripts                176      scan shift, skew and floorplan pass; the
                                                drop checks did not start
flat timing                            51       pass
flat timing at partition pins          72       done
budgets                                1        fail, control's write buffer state
floorplan and targets of the top       10       pass
top scan shift, routed                 2        pass
top port register skew                 90       fail, ring output registers
four-state run                         0        pass
fault cases                            13       did not run (see below)
BIST on the routed netlists            29       pass
test tables                            5        fail, chain tables out of date
hand-off views and ring pins           141      pass
cell count table                       29       done
bad inputs of budgets, ring pins and   62       each fails as it should
BIST netlist checks
===================================== ========= ==========================================

The top's run passed its other 27 checks, among them ``ir`` (1.76% on VDD and 1.88% on VSS,
at ``u_ctrl``), ``drc``, ``lvs``, ``slack`` (+107.3 ps setup at SS, +9.0 ps hold at FF on the
partitions' views), ``mutants`` (29 of 30 and 20 of 20), ``coverage`` (99.5% and 99.2%) and
``goals`` (die area 291,094 um2 against 294,000). Its ``levels`` check failed only because the
bank's own report said FAIL::

    FAIL  levels       1 of 2 items passed
            fail llc_bank: build/signoff/llc_bank/report.json says FAIL

Flat timing of all levels with their sign-off parasitics gave +58.8 ps setup (``func``, SS) and
+9.3 ps hold (FF). The figures that sign-off records are in ``signoff.csv``.

Bank hold
---------

::

    FAIL  slack  hold/func/FF: -0.000277 ns, scan_in[5] to u_data.beat0_data[101]$_DFFE_PP_/SI;
                 1 of 10195 endpoints miss

The scan inputs of the bank may now arrive 25 ps before its mean clock (runs/budgets.rst). The
flow's own report after routing already showed -3.9 ps on that path, and nothing stopped there.
The fix is the flow's scripted timing ECO on the routed bank (``flow/common/eco.tcl``), which the
bank now hands off (c2af6a2): it inserted 278 hold buffers and took the flow's worst hold from
-0.1 to +13.1 ps, with no router violation. The bank's whole sign-off on that ECO, from a fresh
build at c6aa984, gave SIGNOFF PASS (26 checks): setup +31.0 ps, hold +12.7 ps. The slice in
this run was built on the bank before the ECO.

Own scripts that failed
-----------------------

* The drop of each BIST session did not start at any level, and neither did the routed fault
  cases of ``make check-faults``: ``scripts/session_ir.py`` had an unmatched parenthesis at
  b6c443a, left when the top's ideal M6 was taken out. After the fix (c6aa984) the checks ran on
  the same build: bank and control pass within 1%, and the top passes in every session (below).
  The top's fault case then stopped instead of failing on its bad copy, because with the finer
  grid it removed every via onto control. It now keeps one (fa6eddf), and the case then passes on the same build. All 11 cases of ``make check-faults`` then pass there.
* ``make check-budgets``: control's write buffer state uses 617.7 ps of its 570 ps at SS, while
  the flat path has 322 ps of slack. The top's repair put two inverters ahead of its AO331 in this
  layout. The other three groups settled in runs/budgets.rst pass.
* ``make check-port-skew-llc_slice``: the top's ring output registers stand up to 38.4 ps (SS)
  and 45.7 ps (FF) from the mean clock arrival, against the 35 ps of setup uncertainty. Sign-off's
  own ``clocks`` check passes them against its bound of 55.6 ps.
* ``make check-test-tables``: the chain tables of the test document were from the earlier
  layouts; they were written again from this run (b009468).

Drop of each BIST session, re-run at c6aa984 on this build (limit 2% of 0.7 V, 14 mV, at the
top; 1% in a partition):

============ ========== ========= =========
Top case     Power (mW) VDD (mV)  VSS (mV)
============ ========== ========= =========
sessions 0-3 139.0      5.44      5.77
session 4    119.0      6.54      6.94
workload     432.0      11.50     12.20
============ ========== ========= =========

Not run in this run: the lock comparison (the clone has no lock beside it, so sign-off reported
it N/A; ``signoff run signoff/llc_slice.toml --only lock`` passes in the repository).

The top on the bank's ECO
-------------------------

The top was laid out again at 4f6ebcc on the ECO'd bank and control's views of the run above,
and signed off whole (``-j 14``, 58 minutes). ``levels`` then passed, and so did ``ir`` (1.76%
and 1.88%), ``drc`` and ``lvs``, but two checks failed::

    FAIL  slack       hold/func/FF: -0.002515 ns, ring_in_data[53] to u_ring.stage1_q[53]$_SDFF_PP0_/D
    FAIL  electrical  slew/func/SS: worst load_slew18222/A 0.3281 ns (at most 0.32)

Both are the top's own, on its new layout, and neither was repaired here: the top hands off no
timing ECO yet. Setup was +108.9 ps.
