Partition port budgets
======================

The slice is built as two hardened partitions under a top: the bank partition ``llc_bank``,
placed four times as ``u_bank0`` to ``u_bank3``, and the control partition ``llc_ctrl``
(``u_ctrl``), under ``llc_slice``. Each partition is laid out and signed off apart from the top,
so it is timed against delays at its ports that stand for the logic and wire on the other side of
its edge. Almost every signal between the levels runs from a register in one block to a register
in the next: the command bus, the status buses, the responses, the write bus and the BIST bus. We
split the 1111 ps period of each such path into three shares:

* the launch share, from the clock edge through the sending block to its edge,
* the wire share, across the top between the two edges, with its repeaters,
* the capture share, from the receiving edge to the setup of the register behind it.

The three add up to 1111 ps. The sending partition gets an output delay of wire plus capture, and
the receiving partition an input delay of launch plus wire. Each partition takes the 35 ps setup
uncertainty out of its own share, while the flat path pays it once, so a path that meets both
partition budgets has 35 ps in hand when the levels are timed together. Every delay counts from the
mean clock arrival at the partition's registers, and every minimum delay is 0.

Wire shares
-----------

The wire shares follow the floorplan of the top (the four banks in a row above a 40 um south band,
control at the centre of the south edge, the BIST controller and register block in the north
band). On M4 and M6 a repeated wire costs about 50 ps per 100 um at the slow corner, and on M7 over
the banks about 30 ps, buffers included. Each share below is about twice that estimate for the
longest route, because the top also pays for fanout and for detours round the channels. The four
main paths split the period as follows:

.. list-table::
   :header-rows: 1

   * - Route
     - Longest run
     - Estimate
     - Launch
     - Wire share
     - Capture
   * - control to the farthest bank (command bus, broadcast to four)
     - 250 um
     - 150 ps
     - 300 ps
     - 511 ps
     - 300 ps
   * - farthest bank to control (status)
     - 250 um
     - 125 ps
     - 350 ps
     - 361 ps
     - 400 ps
   * - farthest bank to the return register beside control (responses)
     - 350 um
     - 175 ps
     - 400 ps
     - 361 ps
     - 350 ps, with the four-way select
   * - write buffer beside control to the farthest bank (write bus)
     - 350 um
     - 175 ps
     - 300 ps
     - 511 ps
     - 300 ps
   * - north band to control, over the banks on M7 (queries, errors, BIST)
     - 450 um
     - 135 ps
     -
     - 350 to 511 ps
     -

For example, a command leaves the command register at the edge of control and reaches the
command register of ``u_bank0``. Control has 300 ps to its north edge (output delay 811 ps), the
top has 511 ps for about 250 um of repeated wire and the fanout to four banks, and the bank has
300 ps from its south edge to the register (input delay 811 ps).

Bank partition
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Far end
     - Bank share
     - Delay at the bank (share of the period)
   * - ``cmd_*``
     - in
     - control command register
     - 300 ps
     - 811 ps (0.73)
   * - ``wbus_*``
     - in
     - top write bus register
     - 300 ps
     - 811 ps (0.73)
   * - ``bist_run`` to ``bist_clear``
     - in
     - top BIST controller
     - 300 ps
     - 811 ps (0.73)
   * - ``rst_n``
     - in
     - top reset synchronizer
     - 511 ps
     - 600 ps (0.54)
   * - ``sts_*``
     - out
     - control tracker (400 ps)
     - 350 ps
     - 761 ps (0.68)
   * - ``bresp_*``
     - out
     - top return register
     - 400 ps
     - 711 ps (0.64)
   * - ``bist_fail``
     - out
     - top register block
     - 400 ps
     - 711 ps (0.64)
   * - ``scan_in``, ``scan_out``
     - in, out
     - top scan ports (445 ps outside the slice)
     - 511 ps
     - 600 ps (0.54)

The bank registers the command, write and BIST buses at its south and north edges, so 300 ps is
plenty for the port buffer and the setup. The status and response registers sit deeper, beside
the tag compare and the data pair select, so they get more of the period. The synchronized reset
leaves one synchronizer at the south centre for all five partitions and both bands of the top, so
the top gets 600 ps to carry it as far as ``u_bank0`` and ``u_bank3``, and the bank keeps 511 ps
for its own buffer tree.

Control partition
-----------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Far end
     - Control share
     - Delay at control (share of the period)
   * - ``req_*`` inputs
     - in
     - top request port registers, beside control
     - 811 ps
     - 300 ps (0.27)
   * - ``req_credit``
     - out
     - top request port register
     - 811 ps
     - 300 ps (0.27)
   * - ``rsp_credit``
     - in
     - top response port register
     - 811 ps
     - 300 ps (0.27)
   * - ``wbuf_lines``, ``wbuf_head_full``
     - in
     - top write buffer
     - 761 ps
     - 350 ps (0.32)
   * - ``wbuf_pop``, ``wbuf_bank``
     - out
     - top write buffer and bank write registers
     - 300 ps
     - 811 ps (0.73)
   * - ``ready``
     - out
     - top ``wdat_ready`` register
     - 711 ps
     - 400 ps (0.36)
   * - ``cmd_*``
     - out
     - bank command registers
     - 300 ps
     - 811 ps (0.73)
   * - ``sts_*``
     - in
     - bank status registers
     - 400 ps
     - 711 ps (0.64)
   * - ``qry_valid``, ``qry_kind``, ``qry_addr``, ``qry_qid``
     - out
     - north query port registers
     - 611 ps
     - 500 ps (0.45)
   * - ``qry_credit``, ``qry_rsp_valid``, ``qry_rsp``
     - in
     - north query port registers
     - 611 ps
     - 500 ps (0.45)
   * - ``err_*``, ``pred_drops``
     - out
     - register block
     - 511 ps
     - 600 ps (0.54)
   * - ``err_clear``
     - in
     - register block
     - 511 ps
     - 600 ps (0.54)
   * - ``bist_run`` to ``bist_clear``
     - in
     - top BIST controller
     - 300 ps
     - 811 ps (0.73)
   * - ``bist_fail``
     - out
     - top register block
     - 400 ps
     - 711 ps (0.64)
   * - ``rst_n``
     - in
     - top reset synchronizer
     - 511 ps
     - 600 ps (0.54)
   * - ``scan_in``, ``scan_out``
     - in, out
     - top scan ports on the north edge
     - 261 ps
     - 850 ps (0.77)

The request port registers sit in a strip of rows under control, so the request and credit paths
leave control most of the period for the enqueue and credit logic. The query and register paths
cross the whole slice height, so their wire share is the largest of the control ports. The scan
ports are the extreme case: the top has 445 ps of the period outside the slice and then about
450 um of wire down the middle channel, so control keeps only 261 ps, which its chains spend
between the port and the first or last flop. The top passes the registered pop and bank select
straight on as the valid of the first write beat, so they reach the bank write registers in the
next cycle like a command and take the same split.

Modes
-----

The ``func`` and ``mbist`` modes use the figures above. In ``shift`` the clock is 10 ns and every
partition delay keeps its share of the period, so each one is multiplied by 10000/1111 (811 ps
becomes 7300 ps), but none falls below the 3000 ps (30%) that the top's own ports get in that mode.
The request and credit ports of control, at 300 ps in ``func``, take that floor. The scan ports
have 5401 ps (bank) and 7651 ps (control) outside the partition, which covers the 3000 ps of the
top's scan ports plus the wire. ``mbist_en`` and ``scan_en`` are held by case analysis in every
mode and have no budget.

Budgets against the flat timing
-------------------------------

The partitions close against their budgets and the top closes against their timing views, so
nothing in sign-off asks whether the budgets still hold once the levels are timed together. We
answer that from the flat timing, which reads every level's routed netlist with its extracted
parasitics, in every mode at SS and FF:

.. code-block:: sh

   make flat-timing             # flat timing, with its reports in FLAT_REPORTS
   make flat-ports              # the same sessions, timed at the pins of every partition instance
   make check-budgets           # fails where the flat timing uses more than a budget
   make budget-tables           # writes the tables below (BUDGET_RUN names the layouts)

``FLAT_REPORTS`` is ``build/flat_timing`` unless given. The check exits with 1 where the flat
timing uses more than a budget. It exits with 2, without judging, when a flat timing log or port
table is missing, when a port group of a partition's constraints has no pin in the tables, when a
pin has no delay in the constraints, or when a line cannot be read. It also compares the mean clock
arrival at each instance's registers with the flat timing's clock balance lines, and fails when the
two differ by more than 0.1 ps, since the tables and the flat timing must then come from different
layouts. The budgets themselves are read from the partitions' constraint files in each mode, so the
scaled ``shift`` figures are judged too.

What is compared
~~~~~~~~~~~~~~~~

An input is timed at the partition's first cell behind the pin, and an output at the cell that
drives the pin. The partition's own timing knows its own clock tree and nothing of the top's, so
the flat figures are put into its terms with four clock arrivals of each instance: the late and
early arrival at its clock pin (``tL`` and ``tE``, the top's part of the tree) and the late and
early mean over its registers (``LL`` and ``LE``). ``T`` is the period. The check then compares,
for every pin of every instance:

.. list-table::
   :header-rows: 1

   * - Check
     - Flat figure ("used")
     - Must be
   * - input, setup
     - latest arrival ``- tE - (LL - tL)``
     - at most the input delay
   * - output, setup
     - ``T + tL + (LE - tE) -`` latest required time ``- 35 ps``
     - at most the output delay
   * - input, hold
     - earliest arrival ``- tL - (LE - tE)``
     - at least the minimum input delay (0)
   * - output, hold
     - earliest required time ``- tE - (LL - tL) - 8 ps``
     - at most minus the minimum output delay (0)

A register behind an input is clocked by the top's part of the tree early, while the input delay
counts from the late arrival of the partition's own reference register, and the output side
mirrors that. At an output the partition's own timing takes the setup and hold uncertainty
itself, so the flat path's own uncertainty (35 ps and 8 ps) is handed back once. The "used"
figure is therefore the delay that the partition's constraints would need to carry the flat
timing at that pin. For example, the command bit ``cmd_op[2]`` of ``u_bank3`` reaches its first
cell at 1147.8 ps at SS, with ``tE`` at 166.8 ps and the bank's own late tree at
435.3 - 192.6 = 242.6 ps, so it uses 738.4 ps of its 811 ps. It was launched in control and left
it at 641.9 ps, so the top took 505.9 ps of its 511 ps wire share.

Some effects lean the figures to the safe side. The wire between a pin and the first cell inside
(74 um at the bank's ``bist_check``) counts outside the partition. The input figures are
arrivals, so they get none of the clock reconvergence credit that the timer gives the whole path
(19.8 ps on ``wbuf_head_full``), while the output figures, taken from the timer's required times,
do. The driving cell that a partition's constraints put on its clock port spreads its own tree by
about 2 ps, which is left out. Each instance is judged against the mean of its registers, because
the budgets count from there. How far a port register stands from that mean is the subject of the
port register skew below.

Results
~~~~~~~

The tables come from ``make flat-ports`` and the flat timing of the same layouts, and are
written by ``scripts/budget_tables.py``. "Used" is the worst pin of the group over the four banks,
with its margin against the delay in brackets. The far end and the top's part come from the worst
setup path through that pin at SS: the part is the time from the far partition's pin, or from the
clock pin of the top's register or the top's port, to this pin, and the other way for outputs.

.. Tables written by scripts/budget_tables.py, not by hand

From the flat timing of the routed layouts of ad154c6 (top) and c88b24e (partitions), which read these netlists and parasitics:

* ``llc_bank``: ``build/llc_bank/final/final.v`` with ``build/signoff/llc_bank/parasitics/SS.spef`` (SS) and ``build/signoff/llc_bank/parasitics/FF.spef`` (FF)
* ``llc_ctrl``: ``build/llc_ctrl/final/final.v`` with ``build/llc_ctrl/results/asap7/llc_ctrl/base/6_final.spef`` at both corners
* ``llc_slice``: ``build/llc_slice/final/final.v`` with ``build/llc_slice/results/asap7/llc_slice/base/6_final.spef`` at both corners

``llc_bank`` in ``func``:

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Delay (share of the period)
     - Used at SS (margin)
     - Used at FF (margin)
     - Worst pin at SS
     - Far end, top's part at SS
     - Hold margin at SS
     - Hold margin at FF
   * - ``rst_n``
     - input
     - 600 ps (0.54)
     - 453 ps (+147 ps)
     - 266 ps (+334 ps)
     - ``u_bank3/rst_n``
     - top register, 435 ps
     - +113 ps
     - +68 ps
   * - ``cmd_*``
     - input
     - 811 ps (0.73)
     - 738 ps (+73 ps)
     - 368 ps (+443 ps)
     - ``u_bank3/cmd_op[2]``
     - ``u_ctrl``, 506 ps
     - +132 ps
     - +61 ps
   * - ``sts_*``
     - output
     - 761 ps (0.68)
     - 506 ps (+255 ps)
     - 278 ps (+483 ps)
     - ``u_bank3/sts_tag[19]``
     - ``u_ctrl``, 238 ps
     - +95 ps
     - +52 ps
   * - ``bresp_*``
     - output
     - 711 ps (0.64)
     - 764 ps (-53 ps)
     - 438 ps (+273 ps)
     - ``u_bank0/bresp_valid``
     - top register, 722 ps
     - +93 ps
     - +50 ps
   * - ``wbus_*``
     - input
     - 811 ps (0.73)
     - 703 ps (+108 ps)
     - 447 ps (+364 ps)
     - ``u_bank3/wbus_data[235]``
     - top register, 683 ps
     - +112 ps
     - +54 ps
   * - ``bist_run``, ``bist_session*``, ``bist_we``, ``bist_re``, ``bist_addr*``, ``bist_wbit``, ``bist_check``, ``bist_expect``, ``bist_clear``
     - input
     - 811 ps (0.73)
     - 583 ps (+228 ps)
     - 300 ps (+511 ps)
     - ``u_bank0/bist_addr[6]``
     - top register, 550 ps
     - +89 ps
     - +50 ps
   * - ``bist_fail*``
     - output
     - 711 ps (0.64)
     - 471 ps (+240 ps)
     - 238 ps (+473 ps)
     - ``u_bank0/bist_fail[10]``
     - top register, 393 ps
     - +104 ps
     - +45 ps
   * - ``scan_in*``
     - input
     - 600 ps (0.54)
     - 579 ps (+21 ps)
     - 519 ps (+81 ps)
     - ``u_bank0/scan_in[3]``
     - top port, 97 ps
     - -3 ps
     - -1 ps
   * - ``scan_out*``
     - output
     - 600 ps (0.54)
     - 585 ps (+15 ps)
     - 516 ps (+84 ps)
     - ``u_bank2/scan_out[1]``
     - top port, 111 ps
     - +20 ps
     - +7 ps

``llc_ctrl`` in ``func``:

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Delay (share of the period)
     - Used at SS (margin)
     - Used at FF (margin)
     - Worst pin at SS
     - Far end, top's part at SS
     - Hold margin at SS
     - Hold margin at FF
   * - ``rst_n``
     - input
     - 600 ps (0.54)
     - 195 ps (+405 ps)
     - 113 ps (+487 ps)
     - ``u_ctrl/rst_n``
     - top register, 181 ps
     - +90 ps
     - +52 ps
   * - ``req_valid``, ``req_addr*``, ``req_pc*``, ``req_op*``, ``req_src*``, ``req_id*``
     - input
     - 300 ps (0.27)
     - 238 ps (+62 ps)
     - 113 ps (+187 ps)
     - ``u_ctrl/req_pc[7]``
     - top register, 223 ps
     - +36 ps
     - +17 ps
   * - ``req_credit``
     - output
     - 300 ps (0.27)
     - 118 ps (+182 ps)
     - 57 ps (+243 ps)
     - ``u_ctrl/req_credit``
     - top register, 56 ps
     - +57 ps
     - +17 ps
   * - ``rsp_credit``
     - input
     - 300 ps (0.27)
     - 214 ps (+86 ps)
     - 103 ps (+197 ps)
     - ``u_ctrl/rsp_credit``
     - top register, 204 ps
     - +98 ps
     - +42 ps
   * - ``wbuf_lines*``, ``wbuf_head_full``
     - input
     - 350 ps (0.32)
     - 515 ps (-165 ps)
     - 260 ps (+90 ps)
     - ``u_ctrl/wbuf_head_full``
     - top register, 505 ps
     - +84 ps
     - +39 ps
   * - ``wbuf_pop``, ``wbuf_bank*``
     - output
     - 811 ps (0.73)
     - 658 ps (+153 ps)
     - 317 ps (+494 ps)
     - ``u_ctrl/wbuf_pop``
     - top register, 588 ps
     - +73 ps
     - +26 ps
   * - ``ready``
     - output
     - 400 ps (0.36)
     - 258 ps (+142 ps)
     - 126 ps (+274 ps)
     - ``u_ctrl/ready``
     - top register, 180 ps
     - +129 ps
     - +55 ps
   * - ``cmd_*``
     - output
     - 811 ps (0.73)
     - 755 ps (+56 ps)
     - 394 ps (+417 ps)
     - ``u_ctrl/cmd_addr[4]``
     - ``u_bank0``, 506 ps
     - +76 ps
     - +55 ps
   * - ``sts_*``
     - input
     - 711 ps (0.64)
     - 439 ps (+272 ps)
     - 227 ps (+484 ps)
     - ``u_ctrl/sts_found[0]``
     - ``u_bank0``, 254 ps
     - +69 ps
     - +39 ps
   * - ``qry_valid``, ``qry_kind*``, ``qry_addr*``, ``qry_qid*``
     - output
     - 500 ps (0.45)
     - 574 ps (-74 ps)
     - 301 ps (+199 ps)
     - ``u_ctrl/qry_addr[8]``
     - top register, 495 ps
     - +254 ps
     - +131 ps
   * - ``qry_credit``, ``qry_rsp_valid``, ``qry_rsp*``
     - input
     - 500 ps (0.45)
     - 403 ps (+97 ps)
     - 229 ps (+271 ps)
     - ``u_ctrl/qry_credit``
     - top register, 376 ps
     - +207 ps
     - +115 ps
   * - ``err_parity``, ``err_timeout``, ``err_protocol``, ``pred_drops*``
     - output
     - 600 ps (0.54)
     - 566 ps (+34 ps)
     - 306 ps (+294 ps)
     - ``u_ctrl/pred_drops[2]``
     - top register, 490 ps
     - +251 ps
     - +134 ps
   * - ``err_clear``
     - input
     - 600 ps (0.54)
     - 591 ps (+9 ps)
     - 338 ps (+262 ps)
     - ``u_ctrl/err_clear``
     - top register, 566 ps
     - +424 ps
     - +245 ps
   * - ``bist_run``, ``bist_session*``, ``bist_we``, ``bist_re``, ``bist_addr*``, ``bist_wbit``, ``bist_check``, ``bist_expect``, ``bist_clear``
     - input
     - 811 ps (0.73)
     - 696 ps (+115 ps)
     - 413 ps (+398 ps)
     - ``u_ctrl/bist_session[1]``
     - top register, 671 ps
     - +332 ps
     - +200 ps
   * - ``bist_fail*``
     - output
     - 711 ps (0.64)
     - 573 ps (+138 ps)
     - 318 ps (+393 ps)
     - ``u_ctrl/bist_fail[0]``
     - top register, 491 ps
     - +301 ps
     - +164 ps
   * - ``scan_in*``
     - input
     - 850 ps (0.77)
     - 747 ps (+103 ps)
     - 630 ps (+220 ps)
     - ``u_ctrl/scan_in[1]``
     - top port, 258 ps
     - +132 ps
     - +86 ps
   * - ``scan_out*``
     - output
     - 850 ps (0.77)
     - 775 ps (+75 ps)
     - 680 ps (+170 ps)
     - ``u_ctrl/scan_out[4]``
     - top port, 295 ps
     - +185 ps
     - +121 ps

The least margin of each partition in every mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - Partition
     - Period
     - At SS
     - At FF
   * - ``func``
     - ``llc_bank``
     - 1111 ps
     - setup -53 ps (``bresp_*``), hold -3 ps (``scan_in*``)
     - setup +81 ps (``scan_in*``), hold -1 ps (``scan_in*``)
   * - ``func``
     - ``llc_ctrl``
     - 1111 ps
     - setup -165 ps (``wbuf_lines*``), hold +36 ps (``req_valid``)
     - setup +90 ps (``wbuf_lines*``), hold +17 ps (``req_valid``)
   * - ``mbist``
     - ``llc_bank``
     - 1111 ps
     - setup -53 ps (``bresp_*``), hold -3 ps (``scan_in*``)
     - setup +81 ps (``scan_in*``), hold -1 ps (``scan_in*``)
   * - ``mbist``
     - ``llc_ctrl``
     - 1111 ps
     - setup -165 ps (``wbuf_lines*``), hold +36 ps (``req_valid``)
     - setup +90 ps (``wbuf_lines*``), hold +17 ps (``req_valid``)
   * - ``shift``
     - ``llc_bank``
     - 10000 ps
     - setup +2261 ps (``scan_out*``), hold -3 ps (``scan_in*``)
     - setup +2327 ps (``scan_in*``), hold -1 ps (``scan_in*``)
   * - ``shift``
     - ``llc_ctrl``
     - 10000 ps
     - setup +2635 ps (``wbuf_lines*``), hold +36 ps (``req_valid``)
     - setup +2887 ps (``req_valid``), hold +17 ps (``req_valid``)

.. End of the written tables

Four groups are over their budgets, so ``make check-budgets`` fails on these layouts, although
every flat path meets timing (the flat run's worst setup slack is 54.5 ps, inside a bank, and its
worst hold slack 10.1 ps):

* The write buffer state into control (``wbuf_lines``, ``wbuf_head_full``) uses 515 ps of 350 ps.
  The top does not register it but derives it from ``u_wbuf.head_q`` through two OA222 gates and
  an AO331, and spends 505 ps from that register's clock pin to control's pin. Control spends only
  some 130 ps behind the pin, so the flat path keeps 399 ps of slack.
* The query outputs of control use 574 ps of 500 ps. The top's repeaters to the north band's
  ``qry_addr_q`` registers take 495 ps, near the upper end of the 350 to 511 ps wire share, which
  leaves too little for the registers' setup and clock. The route was estimated at 135 ps on M7.
* ``bresp_*`` of the banks use 764 ps of 711 ps. The top's part to ``u_return`` is 722 ps, with
  the four-way select and three hold buffers of the top's repair (123 ps) on it.
* ``scan_in*`` of the banks arrive 3 ps early for hold at SS and 1 ps at FF, at ``u_bank2``,
  whose chain starts one buffer behind the top's ``scan_in[39]``. The top's ports may change at
  the top's mean clock (minimum delay 0), and ``u_bank2`` is clocked 23.5 ps later than that.

``err_clear`` into control is the closest of the rest, with 9 ps left at SS. The ``mbist`` mode
gives the same figures as ``func``, and in ``shift`` only the scan hold remains, since the other
delays grow with the period.

Each of these must be settled between the two levels before the budgets are handed on, either by
changing the top (a register on the write buffer state, a faster query route, the hold buffers
moved off the response path) or by moving share from the partition, which has time to spare behind
each of these pins. The budgets are not relaxed here to make the check pass.

Port register skew
------------------

Every budget above counts from the mean clock arrival at the registers of its clock, so a port
register that the tree clocks early or late spends the difference out of its share. ``make
check-port-skew`` reads each routed netlist with its extracted parasitics and propagated clocks,
finds every register that a port reaches directly (the first behind an input and the last before
an output) and fails when one of them stands further from the mean than the 35 ps of setup
uncertainty that the constraints set aside at every clock. The top is read with the partitions' timing views,
so its figures count only its own registers. On the current layouts it gives:

.. list-table::
   :header-rows: 1

   * - Level
     - Port registers
     - Insertion delay, slow and fast
     - Furthest from the mean, slow and fast
   * - ``llc_bank``
     - 855
     - 250.6 ps, 155.8 ps
     - +17.5 ps, +17.8 ps
   * - ``llc_ctrl``
     - 1,054
     - 146.0 ps, 85.3 ps
     - -2.6 ps, -3.2 ps
   * - ``llc_slice``, ``clk``
     - 1,319
     - 433.0 ps, 270.0 ps
     - -14.6 ps, +13.6 ps
   * - ``llc_slice``, ``cfg_clk``
     - 55
     - 64.3 ps, 36.5 ps
     - -0.6 ps, +0.6 ps

The bank's furthest register is a response register at the slow corner and the BIST address
register at the fast one, and the top's are on ``rsp_data`` and ``qry_rsp_valid``. Each is well
inside that 35 ps, so the budgets stand as derived.
