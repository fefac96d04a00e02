Implementation plan
===================

Bungoma-LLC is one slice of the inclusive last-level cache of a 32-core server processor, built
in the ASAP7 PDK for 0.9 GHz at the slow corner (0.63 V, 100 C). It holds 256 KB in 16 ways of
64-byte lines over four address-interleaved banks, with its memory BIST and scan. Replacement is
two-level eviction priority over NRU, with a PC-indexed locality predictor that sets the
eviction-priority bit at fill, as "Improving Inclusive Cache Performance with Two-level Eviction
Priority" describes in sections III-A to III-C. What the slice does at its ports is specified in
Slice interface, and this plan says how it is built.

Levels and partitions
---------------------

The slice has two hardened partitions under a top. The bank partition is placed four times, and
every bank serves one quarter of the sets (address bits [6:5]).

================== ============== ============================ ============= ===========================
Level              Module         Instances                    Planned cells Macros
================== ============== ============================ ============= ===========================
top                ``llc_slice``  1                            11,000        none of its own
bank partition     ``llc_bank``   ``u_bank0`` to ``u_bank3``   22,000 each   16 ``fakeram_256x128``,
                                                                             2 ``fakeram7_64x256``
control partition  ``llc_ctrl``   ``u_ctrl``                   20,000        1 ``fakeregfile_64x64``,
                                                                             4 ``fakeregfile_32x46``
================== ============== ============================ ============= ===========================

The three levels were planned at about 119,000 cells and 77 macros. We count logic cells with
the tie cells among them, and leave out the tap, filler and decap cells, the macros and the
partitions. The slice counts four banks. ``make report-cells`` reads the counts from each level's
synthesized netlist and stage DEFs, and also splits the layout's growth by kind and its buffers by
bus. The make signoff run at 90a42c2 gives the table below; "final" is the stage that each level
hands off, its timing ECO at every level.

================= =========== ======= ========== ======= ======= =========
Level             Synthesized Placed  Clock tree Routed  Final   Tap cells
================= =========== ======= ========== ======= ======= =========
``llc_bank`` each 18,448      22,154  22,396     22,737  23,047  7,080
``llc_ctrl``      12,879      14,286  14,562     14,616  14,430  977
``llc_slice``     9,338       19,790  20,088     21,864  23,503  20,200
slice             96,009      122,692 124,234    127,428 130,121 49,497
================= =========== ======= ========== ======= ======= =========

Synthesis gives 96,009 cells, 19% under the plan, and the finished slice holds 130,121, 9% over
it (136,488 in release 1.3). A bank ends 5% over its estimate and control 28% under it, because
control's queues and tracker came out narrower than planned. The top's estimate of 11,000 left
out the buffers that its 565 um die needs on every bus that crosses it, and its hold buffers, so
its 9,338 synthesized cells became 23,503: 1,475 port buffers, 7,443 repeaters, 4,678 hold
buffers, 319 clock tree buffers and 100 scan lockup latches among them. A bank holds 884 hold
buffers (1,662 in release 1.3), since its hold repair may use the delay cells HB1 to HB4, which
give the 50 ps that a fakeram input needs in one cell where buffers took two or three.

Area and power targets
~~~~~~~~~~~~~~~~~~~~~~

After release 1.3 the slice was taken down in area and power with the same specification and
limits. The targets below are the project's, not the specification's, and are not in the limits:

====================================== ==================================================== ===============
Target                                 Derivation                                           Result
====================================== ==================================================== ===============
the top at most 1,500 hold buffers     release 1.3's 5,623 less the 3,313 behind input      4,678, missed
                                       ports that skew and insertion delay cost, the about
                                       1,040 on scan links between gate branches and the
                                       675 on partition paths, plus about one buffer on
                                       each of the 650 input bits and a few hundred for the
                                       margins
the slice at most 132,000 cells        136,488 less the 4,123 hold buffers above 1,500, the 130,121, met
                                       180 extra tie cells and the 755 repeater pairs
                                       (131,430), rounded up
the top's and the slice's sign-off     fewer cells switch and leak less                     12.77 and 436.89 mW, met
power below release 1.3's
(12.8 mW of the top's own logic and
436.9 mW for the slice)
every level's sign-off setup and hold  flat timing reads hold inside a block 4 to 6 ps      +12.0 ps least, met
slack at least +10 ps                  worse than the block alone, and sign-off a few ps
                                       below the flow
every port register of the top within  about half of the 35 ps that the port budgets set    +19.7, +31.6 ps, missed
15 ps of the mean arrival at SS and FF aside for the tree's spread
====================================== ==================================================== ===============

The run record Area and power recovery gives each cause, its fix and what did not work.

Where the top's hold buffers stand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repairs and the ECO place the top's hold buffers, and ``make report-hold``
(``scripts/hold_trace.py``) gives each one to the first worst minimum-delay path that it stands
on, in the modes func, mbist and shift at FF and then at SS, on sign-off's parasitics and the
partitions' real views. In the make signoff run at 90a42c2 (``runs/excerpts/90a42c2/hold_trace.txt``):

======================================= ============ ============
Paths                                   Release 1.3  90a42c2
======================================= ============ ============
input ports to the top's registers      3,293        2,578
write buffer registers among themselves 1,336        1,210
partitions' paths, with ``scan_in`` to  695          625
a partition
other registers of the top              175          144
the top's registers to output ports     124          104
on no worst path                        0            17
all                                     5,623        4,678
======================================= ============ ============

Most stand behind input ports. Every input's minimum delay is 0 at the clock of the reference
register that the port budgets count from (the one nearest the mean arrival), and the timer takes
that clock early and the capturing register's late, with no reconvergence credit between the two.
The designed clock tree brought the top's insertion delay at FF from 280.6 to 251.3 ps and the
south band's port registers close to the mean, but the derates alone still set about a tenth of
the insertion delay between the two clocks. The report measures 25 to 34 ps at FF on the south
edge's request and write data ports, 42 ps on the query's and 60 ps on the ring's west edge,
whose registers sit in the north band and far down the tree. With 8 ps of uncertainty and about
5 ps of hold time, each input bit needs 35 to 70 ps more than its port buffer and wire give. The
insertion delay cannot fall much further, because the top's registers must see the clock with
the banks' registers, about 230 ps (SS) behind the banks' clock pins. The write buffer's paths
among its registers are now mostly functional: the scan links between its gate branches go
through the 100 lockup latches.

Cells that do nothing for the function
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 held three kinds, and the timing ECO of every level now removes the first two.

* Tie cells. The floorplan's repair of tie fanout gives every tied pin a tie cell of its own, so
  control tied the 46 write mask bits of each of its four ``fakeregfile_32x46`` macros high
  through 184 cells, and each reset synchronizer of the top had a second tie cell. The ECO joins
  the tie cells that tie one instance with one value onto one cell at the middle of its pins
  (``flow/common/share_ties.tcl``). The shared net is kept under dont_touch, because the repairs
  of slew and load would otherwise give every pin its own cell again.
* Repeater pairs. Two buffers or inverters in series less than 5 um apart, the first driving the
  second alone, do the work of one cell. In the partitions nearly all came from timing-driven
  global placement, which keeps the buffering of its last round, and at the top from the repair
  after global routing, whose slew repair puts a buffer right behind a small inverter. After its
  repairs the ECO replaces each pair by one cell (``flow/common/merge_repeaters.tcl``): an
  inverter pair or a buffer pair becomes a buffer, a mixed pair an inverter, at least as strong
  as the second cell and of its flavor. A merge is undone where the setup or hold slack at the
  pair's driver or at the new cell falls below both its old value and 20 ps. Clock nets, hold
  buffers and port buffers are left alone.
* Registers with a tied data input and no asynchronous set or reset stay, 3 in a bank and 5 in
  control. In a bank they are ``u_pipe.t3_commit_entry[27]`` to ``[29]``, fields of the tag entry
  that every commit writes with the same value. In control they are bit 7 of
  ``u_arb.data_busy[0]`` to ``[3]`` and bit 10 of ``u_arb.return_busy``, the top bits of busy
  shift registers that only shift in zeros. Synthesis keeps every register for the sign-off
  register check, and removing them needs an RTL change.

Control hands off its ECO for this, and its ECO repairs real hold misses alone, since at the
flow's 10 ps margin it padded 216 paths that release 1.3 handed off at +8.9 ps. In the run the
slice has no extra tie cell. Of the 755 repeater pairs, 9 remain in a bank and 19 at the top,
where the merge was undone for slack or the pair begins or ends at a port buffer, which sign-off
wants on every port. Every cell left has a reason, so the planned size is corrected to the
finished slice, about 130,100 cells.

The number of ways is the parameter that moves size most, and 12 to 16 are accepted after trial
synthesis. We keep 16 (``WAYS`` in ``llc_pkg``), which give the full 256 KB. The synthesized
slice is under the plan, and most of the layout's growth lies in the top's buffers on buses whose
width the ways do not set, so fewer ways would cost capacity without removing it. Control is
neither padded nor cut.

The RTL is frozen as of commit b3d474c: nothing under ``rtl/`` has changed since, and the first
whole sign-off runs of every level and the final benches ran on it. A later RTL change needs a
reason from a sign-off report, a review or a failing test, and is recorded in ``runs/``.

Units
-----

The top holds the port registers, the ring pipeline (``llc_ring_pipe``, two 288-bit register
stages and nothing else), the four-to-one read return (``llc_return``), the write data buffer
(``llc_wbuf``, four lines), the BIST controller (``llc_bist_ctrl``), the register block with its
clock crossing (``llc_cfg``) and the two reset synchronizers (``llc_reset_sync``).

The control partition holds the request queue and bank arbiter (``llc_ctrl_arb``), the
replacement tracker (``llc_ctrl_repl``, eight entries), the locality predictor
(``llc_ctrl_pred``) and the BIST collars of its five macros (``llc_ctrl_bist``). It also runs the
64-cycle sweep after reset.

Each bank holds the tag pipeline (``llc_bank_pipe``), the NRU flops (``llc_bank_nru``), the
victim search (``llc_bank_victim``), the data array with its one-line write buffer
(``llc_bank_data``) and the BIST collars of its 18 macros (``llc_bank_bist``).

SRAMs, clock gates and synchronizers sit behind wrappers: ``llc_sram_data``, ``llc_sram_tag``,
``llc_rf_lpt``, ``llc_rf_rht``, ``llc_clock_gate`` and ``llc_sync``. Every macro input passes a
test multiplexer selected by ``mbist_en``, and every macro output feeds a comparator in its
collar.

Pipeline
--------

Cycles are counted from the port. Commands leave control from its dispatch register, loaded at the
end of cycle I. A READ that hits and is dispatched at once goes through:

======= ======= =========== ====================================================================
Cycle   Name    Where       Work
======= ======= =========== ====================================================================
C0              top, south  request in the port register
C1              control     request enters the queue
C2      I       control     queue head checked and loaded into the dispatch register
C3      T0      top         command crosses to the bank and is registered there
C4      T1      bank        tag macros read, address from the command register
C5      T2      bank        16-way tag compare, parity, forwarding, hit vector register
C6      T3      bank        NRU read-modify-write, victim search, tag write, data address beat 0
C7      T4      bank        beat 0 read, pair select, bank response register, address beat 1
C8      T5      top, bank   beat 0 in the top return register, beat 1 in the bank response register
C9              top, south  beat 0 on ``rsp_data``, beat 1 in C10
======= ======= =========== ====================================================================

The hit latency is therefore 9 cycles against the limit of 10, and the spare cycle is kept for a
wire stage that placement may show is needed. The status of a command is registered in the bank
at the end of T3, so control can dispatch the next step of a fill at I+5 at the earliest.

Every command has fixed response slots at the port:

=============================== ===========================================
Command                         Port cycles of its transfers
=============================== ===========================================
READ hit                        I+7, I+8
READ miss, WRITE, RETRY         I+7
FINISH, dirty victim            I+7, I+8, I+9 (writeback), I+10 (FILL_READY)
FINISH, otherwise               I+10
SEARCH, COMMIT                  none
=============================== ===========================================

A fill takes several commands. A FILL is dispatched as SEARCH, which chooses a candidate in T3 and
reports it. Control then sends queries and dispatches further SEARCHes until it has a victim, then
FINISH, which invalidates the victim's tag entry, reads its data for a writeback and sends
FILL_READY. FILL_DATA is dispatched as COMMIT, which writes the new tag entry and the data.

The victim search follows section III-A of the reference. It skips ways reserved by another fill
and ways found present for this fill, and takes the first invalid way, else the first valid way
whose EPB is set, else the NRU choice among ways whose EPB is clear. The predictor follows
section III-B, with the set sampling of section III-C (16 of the 256 sets).

Tag row forwarding
~~~~~~~~~~~~~~~~~~

The tag macros have no write mask, so a tag write rebuilds the whole row from the row that its
command read. A command in T2 therefore takes the row being written by the command in T3 in the
same cycle in place of the row it read. No other forwarding is needed, because the booking rules
below keep a command from reading tags in the cycle of an earlier write, and only one command is
in T3 at a time. The NRU flops and the reserved mask are read and written in T3, so a command in
T3 always sees the updates of the one before it. A SEARCH that follows a present answer releases
the way and marks it used before it searches, in the same cycle. The Protocol models document
shows these rules to be sufficient.

Resource booking
~~~~~~~~~~~~~~~~

Control dispatches one command per cycle in total, and it dispatches a command only when all of the
following are free:

=============================== =================================================================
Resource                        Booking
=============================== =================================================================
data array of the bank          READ T3 and T4, full WRITE T3 and T4 (write), partial WRITE T3 to
                                T6 (read T3 and T4, write T5 and T6), COMMIT T3 and T4 (write),
                                FINISH T4 and T5 (read)
tag macros of the bank          WRITE, COMMIT and FINISH write at T3, so no command to that bank
                                is dispatched two cycles after one of them
write data bus                  a WRITE or COMMIT pops the buffer's head line in I, and the top
                                drives beat 0 in I+1 and beat 1 in I+2, so no two of them are
                                dispatched in consecutive cycles
return slots                    a bitmap of future port cycles, every slot of the command free.
                                A FINISH books all four, because the bank reads the dirty bit
                                after dispatch.
response credits                one credit for each slot the command may use
query credits                   one for each query (taken when the query is sent)
tracker entries                 a FILL is dispatched only with a free entry
=============================== =================================================================

A tracker step that has waited 15 cycles stops the queue until it goes, so a steady stream of
requests cannot starve a fill.

Partition interfaces
--------------------

Control to the banks, a command bus broadcast to all four and registered at control's edge:

============== ===== ===================================================================
Signal         Width Meaning
============== ===== ===================================================================
cmd_valid      4     one per bank
cmd_op         3     0 READ, 1 WRITE, 2 SEARCH, 3 FINISH, 4 COMMIT, 5 RETRY
cmd_addr       40    line address (the FILL's line for SEARCH, FINISH and COMMIT)
cmd_src        6     echoed in the response
cmd_id         20    echoed in the response
cmd_full       1     WRITE with all 64 byte enables set
cmd_way        4     FINISH and COMMIT way, or the way found present for a SEARCH with touch
cmd_touch      1     SEARCH releases ``cmd_way`` and marks it used before searching
cmd_exclude    16    SEARCH skips the ways found present for this fill
cmd_epb        1     COMMIT
cmd_drop       1     FINISH without writeback (inner_dirty, or an invalid way)
cmd_entry      3     tracker entry of SEARCH, FINISH and COMMIT
============== ===== ===================================================================

Each bank to control, a status bus registered in the bank at the end of T3:

============== ===== ===================================================================
Signal         Width Meaning
============== ===== ===================================================================
sts_valid      1     for READ, WRITE, SEARCH and FINISH
sts_entry      3     echo of ``cmd_entry``
sts_hit        1     READ or WRITE hit, SEARCH found the FILL's line present, or FINISH
                     writes back (control then keeps all four response credits)
sts_found      1     SEARCH found a candidate
sts_invalid    1     the candidate way is invalid
sts_way        4     candidate or hit way
sts_tag        27    candidate's tag
sts_parity     1     a tag entry of the set had bad parity and was counted invalid
============== ===== ===================================================================

Each bank to the top, a response bus from the bank response register: ``bresp_valid``,
``bresp_kind`` (3), ``bresp_data`` (256), ``bresp_src`` (6) and ``bresp_id`` (20). The booking
keeps at most one bank's ``bresp_valid`` high in a cycle, so ``llc_return`` selects the valid one
into the response output register.

The top to the banks, a write bus: ``wbus_valid`` (one per bank), ``wbus_data`` (256) and
``wbus_be`` (32), beat 0 in the cycle after the pop and beat 1 in the next. The bank keeps the
line in its one-line write buffer.

Between the top and control, control takes the registered request (``req_*`` with ``req_valid``),
``rsp_credit``, ``qry_credit``, ``qry_rsp_valid`` and ``qry_rsp``, ``wbuf_lines`` (3, complete
lines in the buffer) and ``wbuf_head_full`` (the head line has all 64 byte enables set), and
``err_clear`` from the register block. Control drives ``req_credit``, the query (``qry_valid``,
``qry_kind``, ``qry_addr``, ``qry_qid``), ``wbuf_pop`` and ``wbuf_bank`` (4), ``ready`` (the
sweep has ended, which also enables ``wdat_ready``), and for the registers ``err_parity``,
``err_timeout``, ``err_protocol`` and ``pred_drops`` (16).

Every partition also takes ``clk``, the synchronized ``rst_n`` as an ordinary input, ``mbist_en``,
``scan_en`` and the BIST bus, and returns its fail bits and scan outputs.

Memories
--------

================== ================== ====== =================================================
Use                Macro              Count  Organisation
================== ================== ====== =================================================
data               fakeram_256x128    16 per ways 2k and 2k+1 share pair k (macros 2k and
                                      bank   2k+1, 128 bits each). A row holds one 32-byte beat,
                                             at row ``{set, way[0], beat}``.
tags               fakeram7_64x256    2 per  row = set. Macro 0 holds ways 0 to 7, macro 1
                                      bank   ways 8 to 15, 32 bits per way.
predictor counters fakeregfile_64x64  1      row = pc[9:4], counter at bits [3*pc[3:0] +: 3],
                                             48 of 64 bits used
history            fakeregfile_32x46  4      entry (set s, way w) in macro w[2:1], row
                                             ``{s, w[0]}``, 46 bits
================== ================== ====== =================================================

A tag entry is 32 bits: tag (27), state (2, 0 invalid and 1 valid), dirty, EPB and even parity
over the other 31 bits. A history entry is valid, LRU rank (3), PC (10), incoming partial tag
(16) and victim partial tag (16). The NRU used bits are 16 flops per set, 1,024 per bank, cleared
by the sweep. A bank's data array holds 16 x 256 x 128 bits, which is 64 KB, one quarter of the
slice.

The macros' own models read the addressed row after the clock edge (218 ps in their timing
view) and give the old row in a write cycle, and no logic relies on that. The timing views are
typical only, so they carry a 10% derate, and all figures that rest on them are estimates.

BIST plan
---------

``llc_bist_ctrl`` runs March C- (10N) over the 77 macros, one operation per cycle, with solid
backgrounds. It drives one bus to each partition: ``bist_run``, ``bist_session`` (3),
``bist_we``, ``bist_re``, ``bist_addr`` (8), ``bist_wbit``, ``bist_check``, ``bist_expect`` and
``bist_clear``. The bus is registered at the partition's edge and again inside it, and each
collar delays check and expect with the read, so the compares line up. Each collar keeps a sticky
fail bit, 18 per bank and 5 for control, which the register block reads. In mbist mode the
functional logic is idle and only the BIST drives the macros.

The sessions go by macro row across the banks, so that no bank draws more than in functional
traffic:

========= =============================================== ======= ===== ======= ===============
Session   Macros                                          Active  Rows  Cycles  Power
========= =============================================== ======= ===== ======= ===============
0 to 3    data macros 4s to 4s+3 of every bank            16      256   2,560   40 mW, 10 per bank
4         tag macros (8), counter and history macros (5)  13      64    640     20 mW
========= =============================================== ======= ===== ======= ===============

A session takes 10 operations per row, so the run takes 4 x 2,560 + 640 = 10,880 cycles, plus a
few cycles between sessions for the bus pipeline to drain. That is under 11,000 against the
limit of 20,000. At most 16 macros are active against the limit of 20. A bank draws 10 mW in
sessions 0 to 3 against its functional peak of 14 to 19 mW (one tag access and two data pairs).

Scan plan
---------

The chains stay within one partition and one clock domain, hold at most 400 flops and begin and
end at their partition's ports. The bank's scan ports are on its north edge. The scan flop of
the library has only an inverted output, so chains may invert.

================ ======= ========= ========================= ==============================
Level            Chains  Capacity  Flops expected            Main contents
================ ======= ========= ========================= ==============================
each bank        16      6,400     about 3,700               NRU 1,024, write buffer 576,
                                                             tag and response registers
control          10      4,000     about 3,000               queue 648, tracker, booking,
                                                             predictor queue
top, ``clk``     14      5,600     about 4,600               write buffer 2,880, ring 576,
                                                             port and return registers
top, ``cfg_clk`` 2       800       about 100                 register side of ``llc_cfg``
================ ======= ========= ========================= ==============================

The top's ports ``scan_in`` and ``scan_out`` have 90 chains: [63:0] for the banks (bank b at 16b
to 16b+15), [73:64] for control, [87:74] for the top's ``clk`` chains and [89:88] for its
``cfg_clk`` chains. RTL declares the ports, with outputs tied low until the flow stitches the
chains.

Floorplan
---------

The die is about 565 um wide and 515 um tall (1.1 to 1). The four banks stand in a row, each
about 131 x 403 um, with plain channels of about 10 um between them. Under them a south band of
about 45 um carries write data out to the banks, read data back to the return multiplexer at the
centre and the command and status buses. Control, about 150 x 42 um, sits at the centre of the
south edge under the request ports, with the port registers, the write buffer and the return
output registers beside it. A north band of about 25 um holds the ring pipeline, the BIST
controller, the register block and the query port registers.

ASAP7's M7 is vertical and M8 and M9 carry power, so no top wire can cross a bank from west to
east. The ring therefore runs in the north band, with its first stage about one third of the way
across and its second about two thirds, which leaves about 190 um in each segment. The query and
register paths run between the north band and control through the channel between ``u_bank1``
and ``u_bank2``, and the BIST buses reach each bank's north edge along the north band. Bank ports
face the south band, except the BIST and scan ports on the north edge.

.. figure:: figures/slice_layout_large.png
   :width: 100%

   The routed slice of the make signoff run at 837fa78. The partitions are light grey, their
   macros blue and the areas of standard cells sand. The top's signal wires run on M2 (grey), M3
   (orange), M4 (red), M5 (green), M6 (blue) and M7 (violet), and the supply wires are left out.
   ``make layout-pictures`` draws it from the levels' DEFs.

In a bank the data macros stand in four columns of four, pins facing the logic between each pair
of columns, and the tag macros sit near the south edge beside the command entry.

.. figure:: figures/bank_layout.png
   :width: 70%

   The routed bank of the make signoff run at 837fa78, its cells and macros beside its signal
   wires, in the colors of the slice's picture.

.. figure:: figures/control_layout.png
   :width: 100%

   The routed control partition of the make signoff run at 837fa78, its cells and macros above its
   signal wires. The tall macro at the west end is ``u_rf_lpt``, and the four others are
   ``u_rf_rht0`` to ``u_rf_rht3`` from west to east.

Sizes
~~~~~

The macro areas come from the kit's LEFs. For the cells we assume an average of 0.125 um2, which
is a mix of about one scan flop (0.365 um2) to four logic cells (about 0.065 um2).

================= ================================= =========== ============ ============= ========
Level             Macros                            Macro area  Cell area    Needed at     Planned
                                                    (um2)       (um2)        utilization   (um2)
================= ================================= =========== ============ ============= ========
bank              16 x 16.72 x 84.0, 2 x 33.25 x    25,584      2,750        52,470 at 54% 52,793
                  46.8
control           8.36 x 28.0, 4 x 6.08 x 16.8      643         2,500        6,044 at 52%  6,300
================= ================================= =========== ============ ============= ========

In the make signoff run at 837fa78 a cell takes more area on average than we assumed:

============= =========== =============== =============
Level         Final cells Cell area (um2) Average (um2)
============= =========== =============== =============
``llc_bank``  24,086      3,319           0.138
``llc_ctrl``  14,623      2,264           0.155
``llc_slice`` 25,521      3,548           0.139
============= =========== =============== =============

The bank's cells take 3,319 um2 against the 2,750 um2 assumed, and its rows are 54.4% full against
the planned 54%. Control's take 2,264 um2 against 2,500 um2.

The bank's height follows from its macros. Four data macros of 84 um stacked make 336 um, a tag
macro adds 46.8 um and the command entry about 20 um, which is 403 um. The width is then 52,470 /
403 = 130 um, planned as 131 um (53.7%). The four data columns take 67 um of the width, which
leaves two logic channels of about 32 um. Control gets the 42 um height of the strip under the
south band, so it needs 144 um, planned as 150 um (49.9%). The die width is 4 x 131 + 3 x 10 =
554 um plus about 5.5 um at each side, and its height is 42 + 45 + 403 + 25 = 515 um.

The busiest cut of the south band is just west of the return multiplexer. It carries the
responses of two banks (2 x 286 wires), the write bus (292), the command bus (98) and two status
buses (2 x 39), about 1,040 wires. In 45 um, M4 (48 nm pitch) has 937 tracks and M6 (64 nm) 703,
together 1,640. After the router's derating and the grid's straps the band is near full, so its
height will be set from the first global route of the top.

The channel between ``u_bank1`` and ``u_bank2`` carries about 130 vertical wires: the query (49
out, 14 back with credit and valid), the register block's status and clear (21), control's BIST
bus and fail bits (23) and control's scan ports and static inputs (22). In 10 um, M5 has 208
tracks and M7 156. The other channels carry only the grid and the clock. All channels stay under
the limit of 12 um.

The north band carries the ring (288 wires), the BIST bus (18), the fail bits of two banks (36)
and the scan ports of two banks (64) at its busiest cut, about 410 wires against 910 tracks on M4
and M6 in 25 um.

Timing budgets
~~~~~~~~~~~~~~

Almost every signal between the levels runs from a register in one block to a register in the
next, so each such path's 1,111 ps is split into a launch share in the sender, a wire share in
the top and a capture share in the receiver. The sender gets an output delay of wire plus
capture, and the receiver an input delay of launch plus wire. A repeated wire on M4 or M6 costs
about 50 ps per 100 um at the slow corner, and the top's share is about twice that estimate for
the longest route. The main paths are:

========================================= ======== ======= ======== ========
Path                                      Longest  Launch  Wire     Capture
========================================= ======== ======= ======== ========
control to the farthest bank (command)    250 um   300 ps  511 ps   300 ps
farthest bank to control (status)         250 um   350 ps  361 ps   400 ps
farthest bank to the return register      350 um   400 ps  361 ps   350 ps
write buffer to the farthest bank         350 um   300 ps  511 ps   300 ps
========================================= ======== ======= ======== ========

Each partition takes the 35 ps setup uncertainty out of its own share, while the flat path pays
it once, so a path that meets both partition budgets keeps 35 ps when the levels are timed
together. The query and register paths cross the slice's height on M7 (about 450 um), so
control keeps 611 ps of them and the wire and the north band's registers get 500 ps. The
port-by-port figures are in Partition port budgets.

At the slice's own ports, the south inputs arrive 445 ps into the period, which leaves
1,111 - 445 - 35 = 631 ps to the port registers beside control. The query port (610 ps) leaves
466 ps, so its registers sit in the north band at the channel. A ring segment of about 190 um
costs about 95 ps, well inside the 576 ps left after the 500 ps budget at either edge.

The tag read is the tightest memory path. The macro takes 218 ps from clock to output (240 ps
with the derate), which leaves 836 ps of the period, after the uncertainty, for the wire, the
16-way compare, the parity and the forwarding multiplexer before the hit vector register.

Throughput
~~~~~~~~~~

The response port carries one 32-byte beat per cycle, 32 x 0.9 = 28.8 GB/s. A READ books two
return slots and keeps its bank's data array for two cycles, so one READ every two cycles fills
the port even when all of them go to one bank.

Clocking
--------

``clk`` enters at the south centre. The top's trunk reaches each partition's clock pin and
balances the partitions' insertion delays, so that paths between control and the banks meet in
flat timing. ``cfg_clk`` enters on the north edge and clocks only the register side of
``llc_cfg`` in the north band.

The top's clock tree
~~~~~~~~~~~~~~~~~~~~

The top's registers sit in three places around the bank row, and each gets a tree of its own
from the tree builder (10 ps skew limit): the north band (830 registers), the channel between
``u_bank1`` and ``u_bank2`` (19) and the south band (677). The regions are found by where the
registers stand against the banks, and each region's root buffer sits at the middle of its
registers, moved clear of control. The nine clock gates of the write buffer stay out of the
regions, and the tree builder builds the tree behind each gate (2,888 registers in all).

A short trunk runs from ``clk`` over control on M7 to a hub between control and the bank row,
halfway between the outermost partition clock pins. From the hub each region root, each partition
clock pin and the clock gates get a branch, a chain of buffers every 160 um on M6 and M7
(``set_routing_layers -clock``). The clock gates share one branch as far as a gate hub beside
them, and a short pad of one to four buffers behind it matches each gate's registers to the
others. The write buffer's paths run from one entry to the next, and the shared branch keeps
their clocks common for most of the way, which the timer credits.

The outer banks' branches are the critical ones. A bank's registers see the clock about 230 ps
(SS) after its pin, so the top's registers can see it no earlier than the outer bank pins plus
that. Every other branch is padded with extra stages and a choice of buffer size and threshold
voltage until it meets that target, first at SS and then at SS and FF together, because a clock
gate gains more from the fast corner than the north band's long wire does. The placement
estimate misjudges long branches on M6 and M7, so each branch is also timed once on a global
route of the built tree, and the difference (23 ps for the north band, 12 and 16 ps for the
outer banks) is added to every later estimate of it.

.. figure:: figures/clock_tree.png
   :width: 80%

   The top's clock on the routed top of the run at 1f01741, on the released partitions' views:
   the trunk (red) from ``clk`` to the hub, the branches to the partitions (black), and the
   registers with their branches by region, north band blue, channel green, south band orange
   and behind the clock gates violet. ``scripts/clock_picture.py`` draws it from the top's DEF
   (``klayout -zz -r scripts/clock_picture.py -rd def=build/llc_slice/final/final.def -rd
   png=doc/figures/clock_tree.png -rd width=900``).

We built it this way to take the skew at the port registers, and part of the insertion delay,
out of the hold repair. Every input's minimum delay counts from the register nearest the mean
arrival, and the timer takes that clock early and the capturing register's late. With the single
stock tree the south band's inputs met their capture clock 36 to 39 ps after the reference clock
at FF. With the designed tree the mean arrival at FF falls from 280.6 to 256.9 ps and the
south band's port registers stand within 10 ps of it (16 ps at SS). The north band's registers still come out
20 to 33 ps late at FF, because their branch is mostly wire, which the fast corner does not
speed up. The run record Top clock tree gives the figures.

``rst_n`` and ``cfg_rst_n`` are synchronized in the top by two flops each, asserted asynchronously
and released synchronously. These are the only flops with an asynchronous reset, because no
ASAP7 scan flop has one. The ``rst_n`` synchronizer sits at the south centre and feeds control,
the banks and both bands, and the partitions take its output as an ordinary input.

The register port crosses between the clocks as a request and acknowledge pair, each through a
two-flop ``llc_sync``. Address and data are held while the request is high, so they cross as
stable buses under a maximum delay, with no synchronizer.

========= ===================== ========== =================================================
Mode      Case analysis         clk,       Use
                                cfg_clk
========= ===================== ========== =================================================
func      mbist_en 0, scan_en 0 1.111 ns,  functional traffic
                                10 ns
mbist     mbist_en 1, scan_en 0 1.111 ns,  BIST at speed, functional logic idle
                                10 ns
shift     scan_en 1             10 ns,     scan shift at 100 MHz, ports at 30% of the period
                                10 ns
========= ===================== ========== =================================================

Every cell is RVT unless timing needs LVT or SLVT, and SLVT stays under 32% of the cells.

Power grid
----------

The partitions build their grids on M1 to M6 with their supply pins on M6. The top builds its
grid on M7 to M9, with a finer M7 grid over each partition that lands on the partition's M6
pins, and its power comes from bump locations at a 50 um pitch for each rail, about 11 x 10 =
110 per rail over the die. The static drop limit of 3% is split as 1% inside a partition and 2%
in the top grid (7 mV and 14 mV of the nominal 0.7 V), because the drops of the two levels add.

The macros draw 64 x 2.5 + 8 x 2.0 + 5 x 0.8 = 180 mW when all are taken as active at once, which
bounds both the functional and the mbist modes. We assume the logic draws about as much until the
workload run measures it, so about 0.5 A flows in each rail, or about 5 mA per bump. In the
make signoff run at 837fa78 the top's sign-off measured 437 mW at the workload, so 0.62 A flows in
each rail and 5.7 mA a bump on average. Each BIST session's active set is also checked on its own.

BIST sessions
~~~~~~~~~~~~~

``make check-session-ir`` analyses the static drop of each routed level once for each session,
and the top once more at the workload's power. In a session, the session's macros draw the
figures above, every other macro its leakage from its timing view (0.13 mW), and the logic the
timer's vectorless power at the typical corner with the 1.111 ns clock. The top takes each
partition's whole power in that session from the partition's own analysis. In the workload
case each partition draws the power of its own sign-off run (97.4 mW for a bank and 34.4 mW for
control), and the top's own logic its vectorless power in functional mode. The top is fed at the
bumps and a partition over its M6 pins. Every metal has the sheet resistance of the platform's
extraction rules (0.56 ohm a square on M1, 0.38 on M6, 0.34 on M8 and 0.36 on M9), and every cut
the resistance of the platform's RC settings (17.2 ohm on V1 down to 6.3 ohm on V8).

The solver draws a partition's whole current from the points of its M6 pins above the
partition's centre, in this analysis and in the sign-off command's drop check of the top alike.
Control's 49 mA then leaves a few of its 0.288 um pins, so over every partition the top lands M7
straps 2.16 um apart on each rail on all of the M6 pins, and no point of a pin is more than about a
micron from a via. The run record Top static drop gives the grids that were tried. Every layer
keeps its own sheet resistance. In the make signoff run at 837fa78 the analysis gives:

========== ========= ======== ============= ============= ========
Level      Case      Power    Worst on VDD  Worst on VSS  Limit
========== ========= ======== ============= ============= ========
llc_bank   0 to 3    28.6 mW  2.18 mV       2.33 mV       7 mV
llc_bank   4         22.8 mW  2.18 mV       2.33 mV       7 mV
llc_ctrl   0 to 3    16.0 mW  3.32 mV       3.07 mV       7 mV
llc_ctrl   4         19.3 mW  3.75 mV       3.48 mV       7 mV
llc_slice  0 to 3    139 mW   5.37 mV       5.69 mV       14 mV
llc_slice  4         119 mW   6.47 mV       6.86 mV       14 mV
llc_slice  workload  433 mW   11.50 mV      12.20 mV      14 mV
========== ========= ======== ============= ============= ========

Every level keeps its share in every case. In the bank the worst point lies in the logic at the
north edge and does not move with the session, and the running macros see only about 1 mV. In
control the worst point is at the first history macro. The top's worst points lie on control's
pins near its centre, at (282.6, 26.5) on VDD and (282.6, 26.2) on VSS, in every case, and in
sessions 0 to 3 the banks' pins see 1.43 mV at most. The sign-off command's drop check of the top
in the same run, at the 437 mW of its own power analysis, reads 12.3 mV (1.76%) on VDD and
13.2 mV (1.88%) on VSS at the same points.

Reviews and models
------------------

The faults found in the reviews of this plan and their fixes are listed in Design review. The
message protocol and the bank pipeline are model-checked, and Protocol models gives what the
models check and their results.

Final figures
-------------

The make signoff run at 196a934 (release 1.5) rebuilt every level from a fresh clone and signed
each off whole, every level with its timing ECO:

========================= ========= ======== ======== ========= ====== ===============
Level                     Setup SS  Hold FF  Power    Drop      Cells  Verdict
========================= ========= ======== ======== ========= ====== ===============
``llc_bank``              +29.2 ps  +12.5 ps 97.4 mW  0.67%     23,047 PASS
``llc_ctrl``              +47.4 ps  +12.0 ps 34.4 mW  0.56%     14,430 PASS
``llc_slice``             +145.1 ps +14.2 ps 436.9 mW 1.88%     23,503 PASS
flat, every level         +55.7 ps  +12.5 ps n/a      n/a       n/a    n/a
========================= ========= ======== ======== ========= ====== ===============

The top's slack is timed on the partitions' views; the top was laid out on their budget views.
The drop is the worst rail's, against 1% in a partition and 2% at the top, and
``runs/excerpts/196a934/`` holds the reports' verdict lines. Every own check and fault case
passed in the same run, and its figures equal those of the runs at 90a42c2 and fb37d63, from
which the tables of this plan were written. ``runs/signoff-196a934.rst`` has the whole account.

Known weaknesses
----------------

These stand in the signed-off design and are not mended. Each was found by a check, a trial or
by reasoning, and none is hidden by a bound or a waiver.

* The top's flow slack is thin: its hand-off stops below 0, and the stage it hands off reads
  +3.7 ps of setup and +22.7 ps of hold on the partitions' budget views. The top ECO's 20 ps hold target yields to its
  10 ps setup margin where setup blocks it.
* The north band's registers see the clock late at FF, because their branch is mostly wire, which
  the fast corner does not speed up, and the outer banks' registers stand up to about 32 ps after
  the top's in flat timing at FF (11 ps in release 1.3). Flat timing passes.
* The top's hold-buffer total moves by hundreds from one layout to the next, so it is judged on
  the integrated layout and by class of path.
* The bank's hold repair uses delay cells, which cost setup margin: the bank's flow setup slack
  fell from +30.8 to +20.1 ps.
* Control hands off an ECO with a hold margin of 0, so its sign-off hold rests on the flow's own
  margin of 10 ps from the repair after global routing.
* One reset synchronizer serves the whole die, and its release reaches every register as
  synchronous data. ``make report-reset`` gives its timing. Recovery is checked only at the
  synchronizers' own pins against the 1,000 ps bound of the reset port, and removal is not
  checked anywhere, since the reset ports carry no hold check.
* Equivalence holds ``scan_en`` at 0, and at the top runs without the clock-control rule, so the
  ``clk`` and ``cfg_clk`` crossings are not proved there.
* The DRC deck runs on the windows that the sign-off command draws, not on the whole die.
* The bench judges no output during scan shift and for the two clock edges after it. The scan
  shift and the BIST runs on the routed netlists have no delays, so a race between a lockup latch
  and the flop before it is excluded only by the hold timing.
* The bank's grid step warns of missing M4 to M5 vias at macro stripe edges (the grid and drop
  checks pass).
* The budget view tells a port's two clock-to-output arcs apart by their first table value, and
  keys its rows by the pins that clocks are defined on. The budget check's fault case takes its
  spoiled budget from the check's own table of the real run, so it shows that the check compares
  use against budget, not that the use it measures is right.
* The hold trace's slack without a path's hold buffers subtracts their delay and leaves out the
  load and wire that they change.
* The partitions' view lists are written twice (``flow/llc_slice/config.mk`` and
  ``llc_slice.mk``).
* The report excerpts in ``runs/excerpts/`` are verdict lines copied from the run's logs with
  grep, with no committed generator, and figures stand in several documents, each naming its run.
