Partition budgets against the flat run
======================================

``make check-budgets`` compares each partition port group's budget with what the flat timing
of all levels actually leaves there. On the layouts of ad154c6 (top) and c88b24e (partitions)
it failed on four groups, in ``func`` and ``mbist`` alike, although every flat path met timing
(worst setup slack 54.5 ps, worst hold slack 10.1 ps)::

    FAIL llc_ctrl input  wbuf_lines*, wbuf_head_full  func SS  uses 515 ps of 350 ps
    FAIL llc_ctrl output qry_valid qry_kind* ...      func SS  uses 574 ps of 500 ps
    FAIL llc_bank output bresp_*                      func SS  uses 764 ps of 711 ps
    FAIL llc_bank input  scan_in* (hold)              func SS  arrives 3 ps before the mean clock

Cause
-----

The budgets were derived in the plan before the top existed. The top builds the write buffer
state from ``u_wbuf.head_q`` through two OA222 gates and an AO331 rather than from a register,
its query route to the north band took 495 ps of repeaters, and the hold buffers of its repair
sit on the response path before ``u_return``. A bank's scan chain begins one buffer behind the
top's ``scan_in`` port, and that bank is clocked 23.5 ps after the top's mean. Behind each of
these pins the partitions had time to spare in their own runs: control registers the write buffer
state at once (569 ps of slack at SS) and drives its query outputs from registers (345 ps), and
the bank's response outputs had 127 ps.

Fix
---

The RTL is frozen, so the share moved to the partitions, which is tighter for them and changes
nothing at the top: control's write buffer state input 350 to 570 ps, its query outputs 500 to
620 ps, the bank's responses 711 to 790 ps, and the bank's scan inputs may arrive 25 ps before
its mean clock (a minimum input delay of -25 ps). No uncertainty, derate or limit changed. Both
partitions were laid out again on the new constraints in a scratch build and passed the sign-off
command's ``slack``, ``electrical`` and ``clocks`` checks before the whole run.

The figures after the fix come from the whole ``make signoff`` run, in signoff-final.rst.
