Budget views
============

The make signoff run at 9a07903 gave SIGNOFF PASS at every level, but ``make check-budgets``
failed on five groups (runs/signoff-9a07903.rst): the top, laid out on the partitions' real
timing views, used the time that each partition left over behind its ports. This record is the
trial of the fix on that run's partitions, in a copy of its build with the partitions' layouts
unchanged and the top laid out again at six threads, as in ``make signoff``.

Fix
---

* Each partition's slow and fast view sessions (``flow/common/write_views.tcl``) also write every
  port's worst setup and hold slack against its budget (``NAME_slow_slack.tsv``,
  ``NAME_fast_slack.tsv`` beside the views). The views themselves come out byte for byte as
  before.
* ``scripts/budget_view.py`` writes a budget view from each: at SS an input's setup arcs and an
  output's clock-to-output arcs rise by the port's setup slack; at FF an input's hold arcs rise
  and an output's clock-to-output arcs fall (to no less than 0) by its hold slack. A partition
  then looks to the top as if it spent exactly its budget behind every port. It moved 842 setup
  and 1,436 clock-to-output tables of the bank, and 572 and 760 of control.
* The top's layout reads the budget views (``flow/llc_slice/config.mk``); its sign-off, flat
  timing and hand-off read the real views. The flow's own slack of the handed-off stage, on which
  the layout stops, is then the budget check.

On the top of the run at 9a07903, the budget views read -195.2 ps of setup (74 endpoints, TNS
-2,126 ps): ``u_cfg.ready_q`` behind control's ``ready`` at -195.2 ps, 59 response registers
down to -90.8 ps, the write bus at -55.9 ps and the query outputs at -4.8 ps, against overruns of
157, 67, 38 and 20 ps in the budget check. The two are not the same measure: the budget check
counts from the mean clock arrival at the partition's registers in flat timing, and the budget
view from the register that the partition's constraints take as its reference, with the clock
reconvergence credit of each path.

Trials
------

======================================== ================ ================ ============ ============
Top laid out on the budget views         Flow, handed off Sign-off, slack  Electrical   Budgets
======================================== ================ ================ ============ ============
first trial                              +5.2, +20.8 ps   +66.6, +20.0 ps  fail         not run
port buffers kept                        -5.5, +20.3 ps   not run          not run      not run
and 10 ps of setup margin in the ECO     +0.2, +19.5 ps   +22.7, +17.3 ps  pass         pass
======================================== ================ ================ ============ ============

Setup is at SS and hold at FF. The flow's figures are on the budget views and sign-off's on the
real views (``signoff run signoff/llc_slice.toml --only parasitics,slack,electrical,clocks``).

* First trial. The repair after placement removed the port buffers of ``qry_credit`` and
  ``qry_rsp_valid`` to gain time, and sign-off's ``electrical`` check failed on
  ``port_buffers``. The buffers that the flow puts on the ports are now kept from removal and
  resizing once placed (``flow/llc_slice/scan.tcl``, 1,475 buffers).
* Port buffers kept. The ECO's hold repair put eight hold buffers on the top input
  ``qry_rsp[2]`` to its register and the routed ECO read -5.5 ps of setup there, while the ECO's
  own timing had read +0.1 ps. The layout stopped at the flow's slack gate, as it should.
* Setup margin. The ECO now keeps a setup margin in both its setup and its hold repair
  (``ECO_SETUP_MARGIN``, 10 ps at the top, 0 in the bank, whose ECO is unchanged). The top's
  handed-off stage then reads +0.2 ps of setup on the budget views. The setup repair did not
  reach the 10 ps (+0.4 ps in the ECO's own timing); what the margin changed is that the hold
  repair no longer takes setup below it, so the ECO's hold target of 20 ps in the flow's view is
  not met everywhere: the stage reads +19.5 ps of hold, and sign-off +17.3 ps.

On the last trial's top, with the run's partitions:

* ``make check-budgets``: every port group of both partitions within its budget, in every mode at
  SS and FF;
* flat timing: +20.7 ps setup (``func`` and ``mbist`` at SS), +11.7 ps hold (FF);
* ``make check-port-skew-llc_slice``: pass; the top's port registers of ``clk`` lie from -23.0 to
  +24.5 ps of the mean at SS and up to +33.0 ps at FF (``u_ring.stage1_q[40]``), against 35 ps;
* the top's cells: 25,521 (9,342 synthesized, 5,623 hold buffers), against 29,218 and 9,482 in
  the run at 9a07903; the slice 136,488.

* ``make check-targets`` on all three levels: no violation (the top's SLVT share 18.4%, up from
  9.3%, and 10.8% over the slice, against 32%); ``make check-floorplan-llc_slice``,
  ``make check-scan-shift-routed-llc_slice`` (90 chains), ``make check-xcheck`` and
  ``make check-bist-netlist`` pass; ``make handoff HANDOFF_LAYOUTS=`` passes with the chain
  tracer of 949e864 (288 ring pin pairs line up);
* ``make check-session-ir-llc_slice``, with the partitions' sessions run again: every case within
  2% (6.47 and 6.86 mV at most in a BIST session, 11.50 and 12.20 mV at the workload);
* the top's whole sign-off (verdict lines in ``runs/excerpts/llc_slice_budget_views.txt``), ``signoff run signoff/llc_slice.toml -j 8`` without ``--record``, at
  the lowest priority beside the landing checks: 28 checks pass, among them ``drc`` (593 windows),
  ``lvs``, ``routing``, ``ir`` (1.76% on VDD, 1.88% on VSS), ``mutants`` (29 of 30, 20 of 20),
  ``slack`` (+22.7 ps, +17.3 ps), ``electrical``, ``clocks``, ``levels`` and ``goals``. Its
  ``record`` check fails, as it must on a new layout read without ``--record``: the top's cell
  area is 3,547.6 um2 against the 3,829.4 um2 that the run at 9a07903 recorded (the bound is
  76.6 um2). So that run gave SIGNOFF FAIL on ``record`` alone.

Not yet run: a ``make signoff`` from a fresh clone with these changes, which would record the new
figures and run every own script on one build. The top's setup margin on the budget views is
0.2 ps in the flow's report, and the port skew at FF is 2 ps inside its limit; both are thin.
