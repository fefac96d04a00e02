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
mean clock arrival at the partition's registers, and every minimum delay is 0 but that of the
banks' scan inputs (-25 ps).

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
     - 321 ps
     - 790 ps (0.71)
   * - ``bist_fail``
     - out
     - top register block
     - 400 ps
     - 711 ps (0.64)
   * - ``scan_in``, ``scan_out``
     - in, out
     - top scan ports (445 ps outside the slice)
     - 511 ps
     - 600 ps (0.54), minimum input delay -25 ps

The bank registers the command, write and BIST buses at its south and north edges, so 300 ps is
plenty for the port buffer and the setup. The status and response registers sit deeper, beside the
tag compare and the data pair select, so they get more of the period. The responses were planned at
400 ps like the BIST fail bits, and gave 79 ps to the top's four-way select after the first flat
timing (below). Since then a scan input may also change up to 25 ps before the bank's mean clock
arrival, because a bank is clocked later than the top's scan ports. The synchronized reset leaves
one synchronizer at the south centre for all five partitions and both bands of the top, so the top
gets 600 ps to carry it as far as ``u_bank0`` and ``u_bank3``, and the bank keeps 511 ps for its
own buffer tree.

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
     - 431 ps
     - 680 ps (0.61)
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
     - 431 ps
     - 680 ps (0.61)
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
cross the whole slice height, so their wire share is the largest of the control ports. The write
buffer state and the query outputs were planned at 350 ps and 500 ps, and control gave part of its
share to the top after the first flat timing (below), because the top builds the state in logic and
its route to the north band is longer than estimated. Control registers the state at once and
drives the queries from registers. The scan ports are the extreme case: the top has 445 ps of the
period outside the slice and then about 450 um of wire down the middle channel, so control keeps
only 261 ps, which its chains spend between the port and the first or last flop. The top passes the
registered pop and bank select straight on as the valid of the first write beat, so they reach the
bank write registers in the next cycle like a command and take the same split.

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
     - at least the minimum input delay (0, or -25 ps)
   * - output, hold
     - earliest required time ``- tE - (LL - tL) - 8 ps``
     - at most minus the minimum output delay (0)

A register behind an input is clocked by the top's part of the tree early, while the input delay
counts from the late arrival of the partition's own reference register, and the output side
mirrors that. At an output the partition's own timing takes the setup and hold uncertainty
itself, so the flat path's own uncertainty (35 ps and 8 ps) is handed back once. The "used"
figure is therefore the delay that the partition's constraints would need to carry the flat
timing at that pin. For example, the command bit ``cmd_entry[0]`` of ``u_bank0`` reaches its
first cell at 1076.2 ps at SS, with ``tE`` at 153.9 ps and the bank's own late tree at
429.3 - 178.2 = 251.1 ps, so it uses 671.1 ps of its 811 ps. It was launched in control and left
it at 615.2 ps, so the top took 461.0 ps of its 511 ps wire share.

Some effects lean the figures to the safe side. The wire between a pin and the first cell inside
(76 um at the bank's ``bist_check``) counts outside the partition. The input figures are
arrivals, so they get none of the clock reconvergence credit that the timer gives the whole path
(25.4 ps on ``wbuf_head_full``), while the output figures, taken from the timer's required times,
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

From the flat timing of the make signoff run at fb37d63, which read these netlists and parasitics:

* ``llc_bank``: ``build/llc_bank/final/final.v`` with ``build/signoff/llc_bank/parasitics/SS.spef`` (SS) and ``build/signoff/llc_bank/parasitics/FF.spef`` (FF)
* ``llc_ctrl``: ``build/llc_ctrl/final/final.v`` with ``build/signoff/llc_ctrl/parasitics/SS.spef`` (SS) and ``build/signoff/llc_ctrl/parasitics/FF.spef`` (FF)
* ``llc_slice``: ``build/llc_slice/final/final.v`` with ``build/signoff/llc_slice/parasitics/SS.spef`` (SS) and ``build/signoff/llc_slice/parasitics/FF.spef`` (FF)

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
     - 372 ps (+228 ps)
     - 196 ps (+404 ps)
     - ``u_bank3/rst_n``
     - top register, 369 ps
     - +160 ps
     - +76 ps
   * - ``cmd_*``
     - input
     - 811 ps (0.73)
     - 583 ps (+228 ps)
     - 277 ps (+534 ps)
     - ``u_bank3/cmd_addr[1]``
     - ``u_ctrl``, 399 ps
     - +160 ps
     - +66 ps
   * - ``sts_*``
     - output
     - 761 ps (0.68)
     - 485 ps (+276 ps)
     - 297 ps (+464 ps)
     - ``u_bank3/sts_valid``
     - ``u_ctrl``, 164 ps
     - +106 ps
     - +75 ps
   * - ``bresp_*``
     - output
     - 790 ps (0.71)
     - 619 ps (+171 ps)
     - 398 ps (+392 ps)
     - ``u_bank0/bresp_valid``
     - top register, 545 ps
     - +97 ps
     - +63 ps
   * - ``wbus_*``
     - input
     - 811 ps (0.73)
     - 645 ps (+166 ps)
     - 376 ps (+435 ps)
     - ``u_bank3/wbus_be[31]``
     - top register, 654 ps
     - +111 ps
     - +42 ps
   * - ``bist_run``, ``bist_session*``, ``bist_we``, ``bist_re``, ``bist_addr*``, ``bist_wbit``, ``bist_check``, ``bist_expect``, ``bist_clear``
     - input
     - 811 ps (0.73)
     - 527 ps (+284 ps)
     - 276 ps (+535 ps)
     - ``u_bank0/bist_addr[0]``
     - top register, 522 ps
     - +70 ps
     - +53 ps
   * - ``bist_fail*``
     - output
     - 711 ps (0.64)
     - 433 ps (+278 ps)
     - 213 ps (+498 ps)
     - ``u_bank3/bist_fail[9]``
     - top register, 345 ps
     - +97 ps
     - +36 ps
   * - ``scan_in*``
     - input
     - 600 ps (0.54)
     - 585 ps (+15 ps)
     - 518 ps (+82 ps)
     - ``u_bank1/scan_in[7]``
     - top port, 134 ps
     - +55 ps
     - +31 ps
   * - ``scan_out*``
     - output
     - 600 ps (0.54)
     - 577 ps (+23 ps)
     - 533 ps (+67 ps)
     - ``u_bank3/scan_out[7]``
     - top port, 89 ps
     - +52 ps
     - +34 ps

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
     - 148 ps (+452 ps)
     - 97 ps (+503 ps)
     - ``u_ctrl/rst_n``
     - top register, 134 ps
     - +56 ps
     - +43 ps
   * - ``req_valid``, ``req_addr*``, ``req_pc*``, ``req_op*``, ``req_src*``, ``req_id*``
     - input
     - 300 ps (0.27)
     - 176 ps (+124 ps)
     - 91 ps (+209 ps)
     - ``u_ctrl/req_op[2]``
     - top register, 155 ps
     - +40 ps
     - +24 ps
   * - ``req_credit``
     - output
     - 300 ps (0.27)
     - 250 ps (+50 ps)
     - 112 ps (+188 ps)
     - ``u_ctrl/req_credit``
     - top register, 182 ps
     - +151 ps
     - +57 ps
   * - ``rsp_credit``
     - input
     - 300 ps (0.27)
     - 153 ps (+147 ps)
     - 85 ps (+215 ps)
     - ``u_ctrl/rsp_credit``
     - top register, 133 ps
     - +57 ps
     - +34 ps
   * - ``wbuf_lines*``, ``wbuf_head_full``
     - input
     - 680 ps (0.61)
     - 460 ps (+220 ps)
     - 235 ps (+445 ps)
     - ``u_ctrl/wbuf_head_full``
     - top register, 449 ps
     - +81 ps
     - +46 ps
   * - ``wbuf_pop``, ``wbuf_bank*``
     - output
     - 811 ps (0.73)
     - 558 ps (+253 ps)
     - 266 ps (+545 ps)
     - ``u_ctrl/wbuf_pop``
     - top register, 485 ps
     - +136 ps
     - +65 ps
   * - ``ready``
     - output
     - 400 ps (0.36)
     - 296 ps (+104 ps)
     - 140 ps (+260 ps)
     - ``u_ctrl/ready``
     - top register, 234 ps
     - +158 ps
     - +67 ps
   * - ``cmd_*``
     - output
     - 811 ps (0.73)
     - 608 ps (+203 ps)
     - 304 ps (+507 ps)
     - ``u_ctrl/cmd_addr[1]``
     - ``u_bank3``, 399 ps
     - +139 ps
     - +56 ps
   * - ``sts_*``
     - input
     - 711 ps (0.64)
     - 403 ps (+308 ps)
     - 262 ps (+449 ps)
     - ``u_ctrl/sts_way[0]``
     - ``u_bank0``, 214 ps
     - +96 ps
     - +69 ps
   * - ``qry_valid``, ``qry_kind*``, ``qry_addr*``, ``qry_qid*``
     - output
     - 680 ps (0.61)
     - 462 ps (+218 ps)
     - 247 ps (+433 ps)
     - ``u_ctrl/qry_addr[37]``
     - top register, 368 ps
     - +173 ps
     - +86 ps
   * - ``qry_credit``, ``qry_rsp_valid``, ``qry_rsp*``
     - input
     - 500 ps (0.45)
     - 282 ps (+218 ps)
     - 177 ps (+323 ps)
     - ``u_ctrl/qry_credit``
     - top register, 250 ps
     - +106 ps
     - +80 ps
   * - ``err_parity``, ``err_timeout``, ``err_protocol``, ``pred_drops*``
     - output
     - 600 ps (0.54)
     - 378 ps (+222 ps)
     - 224 ps (+376 ps)
     - ``u_ctrl/err_timeout``
     - top register, 281 ps
     - +145 ps
     - +89 ps
   * - ``err_clear``
     - input
     - 600 ps (0.54)
     - 301 ps (+299 ps)
     - 234 ps (+366 ps)
     - ``u_ctrl/err_clear``
     - top register, 278 ps
     - +192 ps
     - +165 ps
   * - ``bist_run``, ``bist_session*``, ``bist_we``, ``bist_re``, ``bist_addr*``, ``bist_wbit``, ``bist_check``, ``bist_expect``, ``bist_clear``
     - input
     - 811 ps (0.73)
     - 544 ps (+267 ps)
     - 354 ps (+457 ps)
     - ``u_ctrl/bist_addr[5]``
     - top register, 523 ps
     - +319 ps
     - +219 ps
   * - ``bist_fail*``
     - output
     - 711 ps (0.64)
     - 475 ps (+236 ps)
     - 288 ps (+423 ps)
     - ``u_ctrl/bist_fail[1]``
     - top register, 388 ps
     - +227 ps
     - +121 ps
   * - ``scan_in*``
     - input
     - 850 ps (0.77)
     - 761 ps (+89 ps)
     - 646 ps (+204 ps)
     - ``u_ctrl/scan_in[5]``
     - top port, 273 ps
     - +89 ps
     - +84 ps
   * - ``scan_out*``
     - output
     - 850 ps (0.77)
     - 801 ps (+49 ps)
     - 655 ps (+195 ps)
     - ``u_ctrl/scan_out[8]``
     - top port, 306 ps
     - +161 ps
     - +106 ps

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
     - setup +15 ps (``scan_in*``), hold +52 ps (``scan_out*``)
     - setup +67 ps (``scan_out*``), hold +31 ps (``scan_in*``)
   * - ``func``
     - ``llc_ctrl``
     - 1111 ps
     - setup +49 ps (``scan_out*``), hold +40 ps (``req_valid``)
     - setup +188 ps (``req_credit``), hold +24 ps (``req_valid``)
   * - ``mbist``
     - ``llc_bank``
     - 1111 ps
     - setup +15 ps (``scan_in*``), hold +52 ps (``scan_out*``)
     - setup +67 ps (``scan_out*``), hold +31 ps (``scan_in*``)
   * - ``mbist``
     - ``llc_ctrl``
     - 1111 ps
     - setup +49 ps (``scan_out*``), hold +40 ps (``req_valid``)
     - setup +188 ps (``req_credit``), hold +24 ps (``req_valid``)
   * - ``shift``
     - ``llc_bank``
     - 10000 ps
     - setup +2261 ps (``scan_in*``), hold +52 ps (``scan_out*``)
     - setup +2313 ps (``scan_out*``), hold +31 ps (``scan_in*``)
   * - ``shift``
     - ``llc_ctrl``
     - 10000 ps
     - setup +2750 ps (``req_credit``), hold +40 ps (``req_valid``)
     - setup +2888 ps (``req_credit``), hold +24 ps (``req_valid``)

.. End of the written tables

On these layouts ``make check-budgets`` passes: every port group of both partitions keeps within
its budget in every mode at SS and FF. The least setup margin is the banks' ``scan_out*``, which
use 586 ps of their 600 ps outside the bank (13.8 ps to spare), then control's ``req_credit`` (278
of 300 ps); the least hold margin is the banks' write bus at FF, 18.0 ps. The flat run's worst
setup slack is 20.7 ps at SS and its worst hold slack 11.7 ps at FF.

In the make signoff run at 9a07903 the check failed on five groups, although every flat path met
timing: control's ``ready`` used 557 ps of its 400 ps at SS, control's query outputs 700 ps of
680 ps, the banks' responses 857 ps of 790 ps and their write bus 849 ps of 811 ps, and a bank's
scan output needed 2.8 ps of hold at FF below its minimum output delay of 0.

The cause is the top's flow, not the shares. The top was laid out on the partitions' real timing
views, and its repair stopped wherever the whole path had slack, so it used whatever a partition
left over behind a port; every overrun had slack inside the partition. Each time the top was
laid out again the overruns moved, as the query outputs did after their move from 620 to 680 ps.
The top therefore now lays out on budget views of the partitions (``scripts/budget_view.py``).
The session that writes a partition's view also writes the partition's slack against its budget
for every port, clock pin and edge of the port, setup and hold apart, and the top's flow reads a
copy of the view in which every arc moves by its own slack. An input's setup and hold constraints
rise by the setup and hold slack of the same edge. The view gives each output two clock-to-output
arcs, and the timer takes the earlier one for hold and the later one for setup, so the later arc
rises by the output's setup slack and the earlier one falls by its hold slack, to no less than 0.
Both corners' views move in the same way, and an arc whose slack is negative or infinite keeps the
partition's real timing. The top then sees each partition spend exactly its share on every arc,
and the flow's own slack, on which the hand-off stops, stands in for the budget check during
layout. The two measures differ in detail: the budget check counts from the mean clock arrival at
a partition's registers, the budget view from the register that the partition's constraints take
as reference, so ``make check-budgets`` still judges the result. The top's sign-off, flat timing
and hand-off read the real views. The run record Budget views gives the trial on the partitions
of the run at 9a07903, and the make signoff run at c257ecf was the first whole run with them. The
make signoff run at 837fa78 gave the same layouts, and its figures stand above.

The views of those runs moved every arc of a port by the port's worst slack, and each corner's
view moved only its own part: at SS both clock-to-output arcs rose by the setup slack, and at FF
both fell by the hold slack. The top's hold at SS therefore saw a bank output about 230 ps later
on average than its budget allows, and its setup at FF about 270 ps earlier. At FF an input's rise
and fall constraints shared the slack of the worse edge, so a bank input's rising edge was held
11.5 ps less on average (13.5 ps at most) than its own budget asks. The per-arc views of
6c9b6dd were tried on the partitions of the run at 837fa78, rebuilt unchanged, with the top laid
out once on them and judged on sign-off's parasitics and the partitions' real views:

.. list-table::
   :header-rows: 1

   * - Figure
     - Per-port views, make signoff run at 837fa78
     - Per-arc views, top laid out at 6c9b6dd
   * - The top's hold buffers (``make report-hold``)
     - 5,623
     - 5,946
   * - of them on the partitions' paths
     - 675
     - 637
   * - least hold slack of those paths without their buffers, FF
     - +34.5 ps
     - +45.0 ps
   * - The top's cells (``make report-cells``)
     - 25,521
     - 25,746
   * - Flow slack of the handed-off stage on the budget views, setup and hold
     - +0.2 ps, +19.5 ps
     - +1.1 ps, +12.8 ps
   * - Sign-off slack on the real views, setup at SS and hold at FF
     - +22.7 ps, +17.3 ps
     - +82.5 ps, +19.7 ps
   * - Flat timing, setup and hold
     - +20.7 ps, +11.7 ps
     - +60.0 ps, +11.7 ps
   * - ``make check-budgets``, least setup margin
     - 13.8 ps (bank ``scan_out*``)
     - 25.7 ps (bank ``scan_out*``)
   * - ``make check-budgets``, least hold margin
     - 18.0 ps (bank ``wbus_*``)
     - 19.1 ps (control's request inputs)
   * - The top's port register furthest from the mean, SS and FF
     - +24.5 ps, +33.0 ps
     - -19.3 ps, +21.7 ps

The budget check and its fault case pass on the new top, and so do sign-off's ``parasitics``,
``slack``, ``electrical`` and ``clocks`` groups of the top; its other groups were not run. The
partitions' paths keep 38 fewer hold buffers, and without them would still keep 45.0 ps of hold
on the real views. Per-arc views therefore do not remove those buffers. The minimum delays of 0
in the budgets ask the top to hold every partition path on its own side of the pin, whatever the
partition adds behind it, and the per-arc views make that demand exact rather than smaller.

The top's own groups moved far more than the partitions', on paths that meet no partition pin:
the write buffer's registers among themselves took 2,691 hold buffers against 1,336, and the ring
inputs 211 against 1,139. The top's synthesis reads the partitions' views, so the whole layout
starts from another netlist and these counts move with it. One layout cannot tell that variation
apart from the effect of the views. The flow's hold slack of 12.8 ps falls short of the ECO's
20 ps target, which yields to the ECO's 10 ps setup margin where the flow's setup slack is only
1.1 ps.

How the budgets were settled
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shares above were derived in the plan before the top existed. The first flat timing, on the
layouts of ad154c6 (top) and c88b24e (partitions), found four groups over their budgets although
every flat path met timing: the write buffer state used 515 ps of 350 ps, the query outputs 574 ps
of 500 ps and the banks' responses 764 ps of 711 ps, and a bank's scan input arrived 3 ps before
the bank's mean clock. Behind each of these pins the partition had time to spare, and the RTL is
frozen, so the share moved to the partitions: the write buffer state input to 570 ps, the query
outputs to 620 ps, the responses to 790 ps, and a minimum input delay of -25 ps on the banks' scan
inputs. No uncertainty, derate or limit changed. The run record Partition budgets against the flat
run gives the causes and the figures.

Port register skew
------------------

Every budget above counts from the mean clock arrival at the registers of its clock, so a port
register that the tree clocks early or late spends the difference out of its share. ``make
check-port-skew`` reads each routed netlist with its extracted parasitics and propagated clocks,
finds every register that a port reaches directly (the first behind an input and the last before
an output) and fails when one of them stands further from the mean than the 35 ps of setup
uncertainty that the constraints set aside at every clock. The top is read with the partitions'
timing views, so its figures count only its own registers. On the layouts of the make signoff run
at 837fa78 it gives:

.. list-table::
   :header-rows: 1

   * - Level
     - Port registers
     - Insertion delay, slow and fast
     - Furthest from the mean, slow and fast
   * - ``llc_bank``
     - 858
     - 259.0 ps, 163.0 ps
     - +14.3 ps, +15.5 ps
   * - ``llc_ctrl``
     - 1,054
     - 146.2 ps, 85.0 ps
     - -5.2 ps, -5.4 ps
   * - ``llc_slice``, ``clk``
     - 1,317
     - 455.5 ps, 280.6 ps
     - +24.5 ps, +33.0 ps
   * - ``llc_slice``, ``cfg_clk``
     - 56
     - 62.2 ps, 35.8 ps
     - -2.8 ps, -2.6 ps

Every level passes. The bank's furthest register is a BIST compare register and control's a
request register, both behind an input. At the top the furthest are ring registers, an output
register at SS (``u_ring.stage2_q[261]``) and an input register at FF (``u_ring.stage1_q[40]``),
whose 33.0 ps leave only 2 ps of the 35 ps. The run at 9a07903, whose top was laid out on the
partitions' real views, read -20.1 ps and +19.4 ps there. In the run at
b6c443a the top's ring output registers stood up to 38.4 ps (SS) and 45.7 ps (FF) from the mean;
the top laid out again on control's new views and with its timing ECO no longer does.
