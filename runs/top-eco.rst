The top's timing ECO
====================

The top's whole run on the bank's timing ECO (the top laid out again at 4f6ebcc) failed two
checks that the run at b6c443a had passed. Both were re-judged with ``signoff run
signoff/llc_slice.toml --only slack,electrical,clocks`` on the same top, after each change below.

Failing lines
-------------

::

    fail hold/func/FF: u_ring.stage1_q[53]$_SDFF_PP0_/D -0.0025 (from ring_in_data[53])
    fail slew/func/SS: 1 pins over; worst load_slew18222/A 0.3281 ns (at most 0.32)

The same lines stood in ``mbist`` and ``shift``.

Diagnosis
---------

Hold. The ring input register is clocked 63 ps after the register that the port delays count
from at FF (0.3068 against 0.2440 ns, 5% derates included), so a zero minimum input delay leaves
the three cells behind the port 2.5 ps short. The flow repairs hold after the clock tree with a
10 ps margin; its own final report read +5.5 ps as the worst hold on this layout, 8 ps kinder
than sign-off on this path.

Slew. ``rebuffer1587`` (BUFx2) drives ``load_slew18222`` across 200 um of M2 to M4 (5.2 kohm,
29 fF in both the flow's and sign-off's extraction). On the flow's own extraction the router's
timer reads 0.165 ns at the far end, and OpenROAD's timer reads 0.314 ns. The router's timer
reads the far end of a long resistive wire too kindly, so its repair never saw the pin.

Fix
---

The top now hands off a timing ECO, as the bank does (``flow/common/eco.tcl``, stage 7_eco):

- hold repaired to 20 ps in the flow's view (``ECO_HOLD_MARGIN``), which covers the 8 ps seen
  between the two timers with room;
- signal wires bounded at 150 um (``ECO_MAX_WIRE_LENGTH``): ten nets on this layout are longer
  than 150 um across their pins, and the repair found six and buffered one;
- the level's barred cells stay barred in the ECO (``set_dont_use``). The first trials left that
  out, and the ECO put HB1xp67 and HB2xp67 delay cells on the top (2,269) and, in the run at
  c6aa984, on the bank (689). In the second trial the hold repair also turned the long wire's
  driver into HB1xp67, and the slew rose to 0.453 ns;
- the layout stops where the flow's own timing of the handed-off stage is negative
  (``scripts/flow_slack.py``), for partitions and top alike.

Figures
-------

=========================================== ========= ======== ======== ======== ============
Top at 4f6ebcc                              Hold bufs Setup ps Hold ps  Slew ns  Verdict
=========================================== ========= ======== ======== ======== ============
no ECO (whole run)                          0         +108.9   -2.5     0.328    slack, electrical fail
ECO, hold 20 ps, HB cells free              1,574     n/a      pass     0.328    electrical fails
ECO, as above, wires bounded at 150 um      1,574     n/a      pass     0.453    electrical fails
ECO, barred cells kept (handed off)         1,917     +108.0   +12.8    pass     slack, electrical pass
=========================================== ========= ======== ======== ======== ============

The hold buffers are the flow's count; setup is at SS and hold at FF, from sign-off's reports.
The flow's own report of the handed-off stage reads +90.1 ps setup and +18.6 ps hold. The bank's
ECO with its barred cells kept took 481 hold buffers instead of 278.

On the same layout ``make check-port-skew-llc_slice`` passes: the port registers of clk lie from
-30.8 to +13.7 ps of the mean at SS and from -11.7 to +17.2 ps at FF, against 35 ps.

Scan enable slew in the whole run at e808631
--------------------------------------------

The make signoff run at e808631 (fresh clone) laid out the top again on control's new views and
handed off its ECO. Sign-off's ``electrical`` check failed there at SS on 25 pins of one net: the
buffer ``scan_enable_north_0_1812928`` (BUFx2) drove 24 scan enable pins, and the worst,
``load_slew20972/A``, read 0.37 ns against the 0.32 ns limit. Every other check of the top that
had finished passed, ``slack`` among them.

Diagnosis. The flow's constraints hold ``scan_en`` at 0 by case analysis, and the router's timer
then gives the nets of that constant no slew at all, so the ECO's slew and load repair skipped
the whole scan enable tree. Sign-off's ``electrical`` check judges transitions on every net,
constants included.

Fix (9a07903). The ECO runs its slew and load repair with the case analysis on ``scan_en``
lifted, and sets it again before the hold repair. Repeated on a copy of that run's top, sign-off's
``slack`` and ``electrical`` pass (setup +29.1 ps at SS, hold +18.3 ps at FF). Setup is lower
than on the layout at 4f6ebcc (+108.0 ps) because control's views of the new budgets changed the
top's paths; the worst path is recorded with the run in ``runs/``.
