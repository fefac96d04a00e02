Static drop in the control partition
====================================

The first whole sign-off run of the resized control partition passed every layout and timing
check but the static drop:

.. code-block:: text

   FAIL  ir  0 of 2 items passed
     fail drop/VDD: 2.3697 % (at most 1), 16.6 mV at u_rf_rht3.u_macro (128.396, 8.832)
     fail drop/VSS: 2.3367 % (at most 1), 16.4 mV at u_rf_rht3.u_macro (128.396, 8.064)

Each history regfile is 6.08 um wide, barely more than the 5.4 um pitch of the core's M5 straps,
so each of its eleven M4 supply stripes met exactly one M5 strap of its net, and the macro grid
had no straps of its own. The drop maps showed all of the macro's current, about 8 mA, climbing
one VDD strap and leaving through its four M5 to M6 vias. Every history regfile sat at 1.8 to
2.4%, and the east one was worst because its strap lies farthest from its centre.

The macro grid now has its own M5 straps over every regfile (0.12 um wide at a 1.08 um pitch),
joined down to M4 and up to M6, which gives six straps per net over each history regfile. Its
halo went from 1.0 to 0.5 um, because at 1.0 the core straps were cut back far enough to leave
the first rail above the east regfile without a via.

=================== ==================== ==================
Figure              before               after
=================== ==================== ==================
drop on VDD         2.37% (16.6 mV)      0.56% (3.95 mV)
drop on VSS         2.34% (16.4 mV)      0.52% (3.67 mV)
total power         34.34 mW             34.32 mW
setup / hold slack  48 / 11 ps           45 / 12 ps
=================== ==================== ==================

The figures after the change come from ``--only power,ir`` and ``--only slack,electrical,routing``
runs on the new layout; the other checks were not repeated on it.

The same run failed gatesim in every gate-level run: the bank's booking assertion fired at the
first clock edge, because the bench held the resets low from time 0, so the reset synchronizers
cleared only on that edge while the gate-level flops started at random. The bench now drops both
resets just after time 0, and a ``--only gatesim`` run of control then passed all 18 items.
