Sign-off of every level
=======================

Both partitions were signed off whole at commit c88b24e, on the final bench, and the top was
then run whole on their views and GDS. The short excerpts of each report stand in
``runs/excerpts/``.

Partitions
----------

.. code-block:: text

   SIGNOFF PASS llc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS llc_ctrl: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================== ============== ==============
Figure                      llc_bank       llc_ctrl
=========================== ============== ==============
setup slack, SS             +19.0 ps       +44.5 ps
hold slack, FF              +5.5 ps        +12.3 ps
clock skew                  26.8 ps        5.9 ps
skew at port registers      16.7 ps        2.9 ps
utilization                 54.6%          53.5%
placed cells                22,645         14,535
power (workload)            97.4 mW        34.4 mW
static drop                 0.69%          0.56%
lines and branches covered  100% and 100%  99.1% and 98.6%
mutants caught              30 of 30       29 of 30
control-logic mutants       18 of 20       19 of 20
router violations           0              0
DRC beyond stock rules      0              0
run time (-j 4)             58 min         37 min
=========================== ============== ==============

Slack is met in all three modes at the SS, TT and FF corners. The DRC deck ran on the windows
that the sign-off command draws (115 of the bank's 574 and 36 of control's 70). Each run wrote
its figures to ``runs/signoff.csv`` with ``--record``.

The runs before these failed only in the bench's reach and in the record. A first pair at
a7b6e62 gave SIGNOFF PASS for the bank and SIGNOFF OPEN for control (25 of 30 mutants). The
bench then gained directed cases for the tracker and history entries, a fault in every macro,
two random runs and the five interface behaviours that the specification now states, which
took control's draw to 29 of 30.

Top
---

Before its whole run the top had a partial run (every check but the benches, mutants and DRC,
at 4dd824c). It stopped on two items, fixed before the whole run:

* ``structure``: ``cfg_wdata[31:2]`` are unread, since CONTROL, the only writable register,
  uses bits 1 and 0. They are listed under ``[[allow]]`` with that reason.
* ``power`` and the timing checks could not start, because the partitions had no TT view. The
  partition flow now writes a typical view in a session of its own.

The same partial run found the static drop at 7.56% on VDD (52.9 mV at ``u_ctrl``) and 4.86% on
VSS, against 2%. The analysis puts each partition's whole power on one node at its centre, on
the partition's 0.288 um M6 supply pins. In an own analysis with the same layer resistances,
making only M6 ideal took the drop to 8.86 mV (1.27%) on VDD and 4.47 mV on VSS, while making
M7, M8, M9 or V6 ideal instead left 28 to 52 mV. So the figure is set by a fraction of a
micron of partition pin that carries the partition's whole current, not by the top's grid. It
stands in ``signoff/pending`` as a 'tool:' item, and the project's own drop check of the top
takes the partitions' pins as part of the partitions.

The gate-level ``modes`` run had failed on the routed top before this round, because the port
registers are scan flops and carry chain data while ``scan_en`` is high. The bench now ignores
the outputs in shift and for the two clock edges after it, which doc/interface.rst states.

An early tally of the top's DRC markers (GCUT.AUX.1, M4.W.5 and six more rules) read the raw
marker files, which include a 0.6 um margin around each window. None of those markers touched
its own window: each was half of a structure cut at the margin's edge, and the partitions' raw
files hold the same kinds. The merged GDS also held most standard cells two or three times
over, which doubled the deck's time; it now keeps one copy.

Flat timing
-----------

``make flat-timing`` read every level's routed netlist with the sign-off parasitics of each
copy, at ad154c6, and timed the flat slice in every mode at SS and FF (two minutes in all):

.. code-block:: text

   mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
   func   slow        54.5        0.0       28.3        0.0
   func   fast       278.7        0.0       10.1        0.0
   mbist  slow        54.5        0.0       28.3        0.0
   mbist  fast       278.7        0.0       10.1        0.0
   shift  slow       754.7        0.0       28.3        0.0
   shift  fast       885.7        0.0       10.1        0.0

The partitions' registers see the clock within 19 ps of the top's at SS (bank 0 7.7 ps early,
control 19.0 ps late) and within 7 ps at FF. The worst flat setup path lies inside bank 0, from
``u_pipe.t3_addr`` to ``u_pipe.sts_tag``. The bank's own worst (+19.0 ps) is the input port
``bist_wbit`` against its port budget, a path that the flat run times from the top's real
driver instead. Hold is worst flat inside bank 3 (``u_pipe.bresp_data`` shifting into its
neighbour, +10.1 ps at FF), and the register port's inputs come next (+10.3 ps).

Top, whole
----------

The whole run of the top at ad154c6, with the partitions' passing runs beside it, took 97
minutes at ``-j 8``, most of it in DRC:

.. code-block:: text

   SIGNOFF OPEN llc_slice (not signed off): 28 passed; open: ir; not applicable: frozen, antenna,
     rebuilt, faults, record
   PASS  drc      3 of 3 items passed   (the deck ran on 593 of the die's 2964 windows)
   PASS  levels   2 of 2 items passed
   FAIL  ir       drop/VDD 7.5689 % (at most 2), 53 mV at u_ctrl [open: tool: ...]

=========================== ==============
Figure                      llc_slice
=========================== ==============
setup slack, SS             +84.2 ps
hold slack, FF              +10.5 ps
clock skew                  37.2 ps
skew at port registers      26.7 ps
placed cells (top's own)    23,917
power (workload)            436 mW
static drop                 7.57% (open)
lines and branches covered  99.5% and 99.2%
mutants caught              29 of 30
control-logic mutants       20 of 20
router violations           0
DRC beyond stock rules      0
=========================== ==============

Every other check passed, among them ``gatesim`` (24 of 24), ``lvs``, ``equiv``, ``rtl``,
``crossings``, ``clocks`` and ``slack`` in all three modes at every corner. The own drop check
that stands in for ``ir`` gives 9.08 mV (1.30%) on VDD and 5.29 mV on VSS at the workload's
432 mW (``make check-session-ir-llc_slice``, in ``doc/plan.rst``).
