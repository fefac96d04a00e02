Partition port budgets
======================

The bank and control partitions are hardened apart from the top, so each one is timed against
delays at its ports that stand for the logic and wire on the other side of its edge. Almost every
signal between the levels runs from a register in one block to a register in the next: the command
bus, the status buses, the responses, the write bus and the BIST bus. We split the 1111 ps period of
each such path into three shares:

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
longest route, because the top also pays for fanout and for detours round the channels.

.. list-table::
   :header-rows: 1

   * - Route
     - Longest run
     - Estimate
     - Wire share
   * - control to the farthest bank (command bus, broadcast to four)
     - 250 um
     - 150 ps
     - 511 ps
   * - farthest bank to control (status)
     - 250 um
     - 125 ps
     - 361 ps
   * - farthest bank to the return register beside control (responses)
     - 350 um
     - 175 ps
     - 361 ps plus the four-way select
   * - write buffer beside control to the farthest bank (write bus)
     - 350 um
     - 175 ps
     - 511 ps
   * - north band to control, over the banks on M7 (queries, errors, BIST)
     - 450 um
     - 135 ps
     - 350 to 511 ps

Bank partition
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Far end
     - Bank share
     - Delay at the bank
   * - ``cmd_*``
     - in
     - control command register
     - 300 ps
     - 811 ps
   * - ``wbus_*``
     - in
     - top write bus register
     - 300 ps
     - 811 ps
   * - ``bist_run`` to ``bist_clear``
     - in
     - top BIST controller
     - 300 ps
     - 811 ps
   * - ``rst_n``
     - in
     - top reset synchronizer
     - 511 ps
     - 600 ps
   * - ``sts_*``
     - out
     - control tracker (400 ps)
     - 350 ps
     - 761 ps
   * - ``bresp_*``
     - out
     - top return register
     - 400 ps
     - 711 ps
   * - ``bist_fail``
     - out
     - top register block
     - 400 ps
     - 711 ps
   * - ``scan_in``, ``scan_out``
     - in, out
     - top scan ports (445 ps outside the slice)
     - 511 ps
     - 600 ps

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
     - Delay at control
   * - ``req_*`` inputs
     - in
     - top request port registers, beside control
     - 811 ps
     - 300 ps
   * - ``req_credit``
     - out
     - top request port register
     - 811 ps
     - 300 ps
   * - ``rsp_credit``
     - in
     - top response port register
     - 811 ps
     - 300 ps
   * - ``wbuf_lines``, ``wbuf_head_full``
     - in
     - top write buffer
     - 761 ps
     - 350 ps
   * - ``wbuf_pop``, ``wbuf_bank``
     - out
     - top write buffer and bank write registers
     - 300 ps
     - 811 ps
   * - ``ready``
     - out
     - top ``wdat_ready`` register
     - 711 ps
     - 400 ps
   * - ``cmd_*``
     - out
     - bank command registers
     - 300 ps
     - 811 ps
   * - ``sts_*``
     - in
     - bank status registers
     - 400 ps
     - 711 ps
   * - ``qry_valid``, ``qry_kind``, ``qry_addr``, ``qry_qid``
     - out
     - north query port registers
     - 611 ps
     - 500 ps
   * - ``qry_credit``, ``qry_rsp_valid``, ``qry_rsp``
     - in
     - north query port registers
     - 611 ps
     - 500 ps
   * - ``err_*``, ``pred_drops``
     - out
     - register block
     - 511 ps
     - 600 ps
   * - ``err_clear``
     - in
     - register block
     - 511 ps
     - 600 ps
   * - ``bist_run`` to ``bist_clear``
     - in
     - top BIST controller
     - 300 ps
     - 811 ps
   * - ``bist_fail``
     - out
     - top register block
     - 400 ps
     - 711 ps
   * - ``rst_n``
     - in
     - top reset synchronizer
     - 511 ps
     - 600 ps
   * - ``scan_in``, ``scan_out``
     - in, out
     - top scan ports on the north edge
     - 261 ps
     - 850 ps

The request port registers sit in a strip of rows under control, so the request and credit paths
leave control most of the period for the enqueue and credit logic. The query and register paths
cross the whole slice height, so their wire share is the largest of the control ports. The scan
ports are the extreme case: the top has 445 ps of the period outside the slice and then about
450 um of wire down the middle channel, so control keeps only 261 ps, which its chains spend
between the port and the first or last flop. The top passes the registered pop and bank select
straight on as the valid of the first write beat, so they reach the bank write registers in the
next cycle like a command and take the same split.

For example, a command leaves the command register at the edge of control and reaches the
command register of ``u_bank0``. Control has 300 ps to its north edge (output delay 811 ps), the
top has 511 ps for about 250 um of repeated wire and the fanout to four banks, and the bank has
300 ps from its south edge to the register (input delay 811 ps).

Modes
-----

The ``func`` and ``mbist`` modes use the figures above. In ``shift`` the clock is 10 ns and every
partition delay keeps its share of the period, so each one is multiplied by 10000/1111 (811 ps
becomes 7300 ps), but none falls below the 3000 ps (30%) that the top's own ports get in that mode.
The request and credit ports of control, at 300 ps in ``func``, take that floor. The scan ports
have 5401 ps (bank) and 7651 ps (control) outside the partition, which covers the 3000 ps of the
top's scan ports plus the wire. ``mbist_en`` and ``scan_en`` are held by case analysis in every
mode and have no budget.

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
