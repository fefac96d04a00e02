Whole sign-off of the partitions
================================

Each partition had one whole ``signoff run`` on its resized layout, control first, both at
commit aea3f84. Control's drop fix and the bench's reset edge came out of these runs.

.. code-block:: text

   SIGNOFF FAIL llc_bank (not signed off): 25 passed; failed: mutants, gatesim, record;
     not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL llc_ctrl (not signed off): 24 passed; failed: mutants, gatesim, ir, record;
     not applicable: frozen, antenna, rebuilt, levels, goals, faults

=================== ============== ==============
Figure              llc_bank       llc_ctrl
=================== ============== ==============
setup slack, SS     +19.0 ps       +48.4 ps
hold slack, FF      +5.5 ps        +11.3 ps
clock skew          26.8 ps        8.8 ps
placed cells        22,645         14,479
utilization         54.6%          53.7%
power (workload)    97.4 mW        34.3 mW
static drop         0.69%          2.37% (then 0.56%)
router violations   0              0
run time            57 min         32 min
=================== ============== ==============

The failures and what followed:

* ``gatesim``, control: every gate-level run stopped on the bank's booking assertion at the first
  clock edge. The bench held both resets low from time 0, so the reset synchronizers cleared
  only on that edge while the netlist's flops started at random. The bench now drops the resets
  just after time 0; a ``--only gatesim`` run of control then passed 18 of 18.
* ``gatesim``, bank: the ``mbist_fault`` run failed in both netlists, because the gate-level
  run flattens the bank netlist and prefixes its instance names (``u_data`` becomes
  ``u_u_data``), so the planted fault matched no macro. The macro models now match the pattern
  name by name, each name ending a name of the path at an underscore, and a ``--only gatesim``
  run of the bank then passed 18 of 18.
* ``ir``, control: a history regfile narrower than two strap pitches drew all its current
  through one strap (control-ir.rst).
* ``mutants``: 25 of 30 caught in each partition's own draw, against 26. They stand in
  ``signoff/pending`` with their survivors. At the top the slice bench catches enough of both
  draws.
* ``record``: there is no row in ``runs/signoff.csv`` yet, which takes a passing run.

Everything else passed in both runs, including ``drc`` (the bank's 34,969 markers are all of
the kinds that stock ASAP7 blocks show), ``lvs``, ``equiv``, ``rtl``, ``crossings``,
``coverage``, ``power``, ``clocks``, ``electrical`` and ``slack`` in all three modes at every
corner.
