Slice interface
===============

Bungoma-LLC is one slice of the inclusive last-level cache of a 32-core server processor. It
holds 256 KB in 16 ways of 64-byte lines, split over four banks by address, and runs on the
core clock ``clk`` at 0.9 GHz (1.111 ns). The ring stop on the south edge sends it requests and
write data and takes its responses. On the north edge it asks the snoop network whether inner
caches hold a line, and a register port runs on its own 100 MHz clock. A testbench that drives
and watches only the ports below can check the slice against the rules given here.

Every input is registered at the top before any logic, and every output comes straight from a
register. All latencies in this document count those registers.

Clocks, resets and modes
------------------------

``clk`` (1.111 ns) and ``cfg_clk`` (10 ns) are asynchronous to each other. ``rst_n`` resets the
``clk`` domain and ``cfg_rst_n`` the register side in ``cfg_clk``. Both are active low, and each
is asserted asynchronously and released through two flops on its own clock inside the slice.

``mbist_en`` and ``scan_en`` are static. ``mbist_en`` may change only while ``rst_n`` is low.
``scan_en`` is high only in scan shift, with both clocks at 10 ns. With ``mbist_en`` high the
request, write data and query ports must be left idle, and the slice returns no request credit.

Ports
-----

South edge, core clock:

============== === ===== ===============================================================
Port           Dir Width Use
============== === ===== ===============================================================
clk            in  1     core clock
rst_n          in  1     core reset, active low
req_valid      in  1     one request, at most one per cycle, needs a request credit
req_addr       in  40    line address (physical address bits 45 to 6)
req_pc         in  10    PC hint for the predictor
req_op         in  4     opcode (see Requests)
req_src        in  6     requesting core, echoed in the response
req_id         in  20    transaction ID, echoed in the response
req_credit     out 1     each pulse returns one request credit
wdat_valid     in  1     one 32-byte beat of write or fill data
wdat_data      in  256   beat data
wdat_be        in  32    byte enables of the beat
wdat_ready     out 1     the beat is taken in a cycle with valid and ready both high
rsp_valid      out 1     one response transfer
rsp_data       out 256   beat data or writeback address (see Responses)
rsp_src        out 6     ``req_src`` of the request answered
rsp_id         out 20    ``req_id`` of the request answered
rsp_kind       out 3     response kind
rsp_credit     in  1     each pulse returns one response credit
============== === ===== ===============================================================

North edge:

============== === ===== ===============================================================
Port           Dir Width Use
============== === ===== ===============================================================
qry_valid      out 1     one query to the snoop network
qry_kind       out 2     0 PRESENCE, 1 INVALIDATE, 2 INVALIDATE_REPEAT
qry_addr       out 40    line address of the candidate
qry_qid        out 6     query ID, ``{3'b000, tracker entry}``
qry_credit     in  1     each pulse returns one query credit
qry_rsp_valid  in  1     one query response
qry_rsp        in  12    query response (see Queries)
cfg_clk        in  1     register clock
cfg_rst_n      in  1     register reset, active low
cfg_req        in  1     request of the four-phase handshake
cfg_we         in  1     write when high, read when low
cfg_addr       in  16    byte address
cfg_wdata      in  32    write data
cfg_ack        out 1     acknowledge of the four-phase handshake
cfg_rdata      out 32    read data, valid while ``cfg_ack`` is high
mbist_en       in  1     memory test mode, static
scan_en        in  1     scan shift, static in functional mode
scan_in        in  90    scan chain inputs
scan_out       out 90    scan chain outputs
============== === ===== ===============================================================

West and east edges:

============== === ===== ===============================================================
Port           Dir Width Use
============== === ===== ===============================================================
ring_in_data   in  288   ring data of the neighbouring slices, west edge
ring_out_data  out 288   ``ring_in_data`` of two cycles earlier, east edge
============== === ===== ===============================================================

The ring pins sit near the top of the west and east edges, in the same order and at the same
heights on both.

Every output has a fixed value in a cycle without a transfer, so a testbench can check each of
them in every cycle once reset has acted:

==================================== ==========================================================
Output                               Value between transfers
==================================== ==========================================================
req_credit, rsp_valid, qry_valid     low
rsp_kind, rsp_data, rsp_src, rsp_id  zero
qry_kind, qry_addr, qry_qid          those of the last query, zero after a core reset
wdat_ready                           high while two or more beats of the write data buffer
                                     are free, and in alternate cycles while one is free
cfg_ack                              low
cfg_rdata                            that of the last acknowledge, which is zero for a write,
                                     or of an access that a register reset cut at its
                                     acknowledge (see Resets)
ring_out_data                        ``ring_in_data`` of two cycles earlier
scan_out                             the last flop of each chain, with no meaning outside shift
==================================== ==========================================================

Addresses
---------

``req_addr`` carries the line address, and its fields are:

============= ===========================================
Bits          Field
============= ===========================================
[4:0]         slice select
[6:5]         bank
[12:7]        set within the bank
[39:13]       tag (27 bits)
============= ===========================================

Every address that reaches a slice carries that slice's select bits, so the slice stores none of
them. Where it sends a full address out (``qry_addr`` and the writeback header), it takes bits
[4:0] from the FILL being served. For example, the line at physical address ``0x3F_1234_5680``
has line address ``0x00_FC48_D15A``, so it belongs to slice 26 and is bank 2, set ``0x22``,
tag ``0x7E246``.

Flow control
------------

Requests use credits. The ring stop starts with zero credits after a core reset. When the
slice's sweep ends (see Resets), ``req_credit`` pulses once for each of the eight request queue
entries, one pulse per cycle, and afterwards once for each entry that is freed. A ``req_valid``
sent without a credit is ignored and sets the sticky ``err_protocol`` bit.

Responses use credits held by the slice. The slice starts with 16 response credits when its
sweep ends and spends one for each transfer on ``rsp_*``. The receiver pulses ``rsp_credit`` when
it frees a transfer's buffer. The slice books the credits for every transfer a request may need
before it dispatches it (two for a READ, four for a FILL's writeback and FILL_READY), so a run of
responses never stops in the middle of a request's transfers.

Queries use credits in the same way. The slice starts with eight query credits when its sweep
ends, spends one per query and gets one back for each ``qry_credit`` pulse.

Write data beats use ``wdat_valid`` and ``wdat_ready``. The top buffers four lines (eight beats),
and ``wdat_ready`` is low while the buffer has no free beat, during reset and during the sweep.

Requests
--------

=== ========== ============ ======================================================================
Op  Name       Data beats   Response
=== ========== ============ ======================================================================
0   READ       none         A hit gives two DATA transfers in consecutive cycles (beat 0, then
                            beat 1) and a miss one READ_MISS. A line under a fill or an eviction
                            gives one RETRY.
1   WRITE      two          A hit gives one WRITE_ACK after the data is written and the line is
                            dirty. A miss gives one WRITE_MISS, and the data is dropped.
2   FILL       none         Later, an optional writeback of the victim, then FILL_READY. A line
                            already present or under a fill gives RETRY and sets
                            ``err_protocol``.
3   FILL_DATA  two          None. The line is written into the way chosen for its FILL. With no
                            FILL_READY outstanding for the line, the data is dropped and
                            ``err_protocol`` is set.
4   reserved   none         RETRY, and ``err_protocol`` is set. Ops 5 to 15 behave the same way.
=== ========== ============ ======================================================================

Write data has no ID. Beats belong to WRITE and FILL_DATA requests in request order, two beats
each, beat 0 (bytes 0 to 31) first. ``wdat_be[i]`` enables byte i of the beat,
``wdat_data[8i+7:8i]``. Beats may arrive before or after their request. A request never holds up
the request port while it waits for its beats. It waits at the head of the queue instead, and the
slice dispatches a WRITE or FILL_DATA only once both of its beats are in the buffer. A WRITE
whose 64 byte enables are all set is a full write, and any other WRITE a partial write, which
changes only the enabled bytes. FILL_DATA writes the whole line, whatever its byte enables.

Responses
---------

==== =========== ===========================================================================
Kind Name        ``rsp_data``
==== =========== ===========================================================================
0    DATA        one beat of the line, beat 0 first
1    READ_MISS   zero
2    WRITE_ACK   zero
3    WRITE_MISS  zero
4    FILL_READY  zero
5    WB_HEADER   [39:0] line address of the victim, other bits zero
6    WB_DATA     one beat of the victim, beat 0 first
7    RETRY       zero
==== =========== ===========================================================================

``rsp_src`` and ``rsp_id`` carry the ``req_src`` and ``req_id`` of the request answered. For a
writeback they are those of the FILL that caused it.

Timing
~~~~~~

Requests leave the queue in request order, and the slice dispatches one command per cycle,
either a request from the queue or a step of a fill (a victim search, an eviction or a RETRY of
a FILL). We call the cycle in which a command is dispatched I. A request on the port in cycle C0
reaches the queue in C1 and is dispatched at the earliest in C2. Every transfer then leaves at a
fixed offset from I:

========================================== =================================================
Command                                    Transfers on ``rsp_*``
========================================== =================================================
READ hit                                   DATA at I+7 and I+8
READ miss, RETRY, WRITE ack or miss        one transfer at I+7
eviction of a dirty victim                 WB_HEADER at I+7, WB_DATA at I+8 and I+9,
                                           FILL_READY at I+10
eviction of a clean or invalid victim      FILL_READY at I+10
victim search, FILL_DATA                   none
========================================== =================================================

So a READ that hits and is dispatched at once has its first beat on ``rsp_data`` in C9, nine
cycles after the request was on the port. The limit is ten.

An eviction always holds the port cycles I+7 to I+10, even when it sends only FILL_READY, because
the bank reads the dirty bit after control has dispatched it. A clean eviction therefore leaves
the port idle for three cycles. With that, responses leave in dispatch order, and the transfers
of one command are never split by another's (a READ's two beats are back to back, and a
writeback's four transfers take four consecutive cycles). Because every transfer has its fixed
offset, the cycle of a response's first transfer tells the testbench when its command was
dispatched.

Throughput
~~~~~~~~~~

The response port carries one 32-byte beat per cycle, which is 28.8 GB/s at 0.9 GHz. A stream
of READ hits, one every two cycles, keeps it full. That holds even when they all go to one bank,
because a read keeps the bank's data array busy for two cycles and the tag pipeline takes a
lookup every cycle.

Fills and replacement
---------------------

A miss is filled in two steps. The home agent sends FILL (address and PC hint, no data). The
slice chooses a victim way in the set, asks the snoop network about it when needed, writes a
dirty victim back and then answers FILL_READY. The home agent then sends FILL_DATA with the line,
which is written into the chosen way with dirty clear and the EPB from the predictor. The way
stays reserved for the fill from the choice until FILL_DATA is written. The slice has eight
tracker entries, one for each FILL that it holds.

Victim choice
~~~~~~~~~~~~~

The replacement policy is two-level eviction priority over NRU, as described in "Improving
Inclusive Cache Performance with Two-level Eviction Priority", section III-A. Each way of a set
has an eviction-priority bit (EPB) in its tag entry and an NRU used bit. A READ or WRITE hit
sets the way's used bit, and a fill sets it when its FILL_DATA is written. If that makes all 16
used bits of the set 1, the other 15 are cleared. A present answer marks the way used by the
same rule.

The search skips ways reserved by another fill of the set and ways already found present for
this fill, and takes:

1. the first invalid way (lowest index), with no query,
2. else the first valid way whose EPB is 1,
3. else, among valid ways with EPB 0, the first whose used bit is 0, or else the first of them.

A search always finds a way, because at most seven other fills can reserve ways in the set and
at most two ways are excluded, which leaves seven of the sixteen. A way answered present stays
reserved for its fill until that fill's next search, which releases it and marks it used.

Queries
~~~~~~~

A valid candidate gets a PRESENCE query while fewer than two have been sent for this fill. An
absent answer makes it the victim. A present answer, or an answer with bad parity, marks the way
used, excludes it and starts a new search. After two present answers the next candidate is
taken without a presence query, and it gets an INVALIDATE query before its line is given up.
An invalid way is taken with no query at all.

``qry_rsp`` holds:

======== ============================================================================
Bits     Field
======== ============================================================================
[5:0]    query ID
[7:6]    kind (0 presence answer, 1 invalidation acknowledge)
[8]      present
[9]      inner_dirty (the snoop network wrote the inner caches' modified data to memory);
         ignored in a presence answer
[10]     even parity over [5:0] (the XOR of [5:0] and [10] is 0)
[11]     even parity over [9:6]
======== ============================================================================

An invalidation acknowledge with bad parity is answered with INVALIDATE_REPEAT for the same
query ID, and the snoop network answers the repeat with the inner_dirty of the original
invalidation. Both kinds of bad parity set the sticky ``err_parity`` bit. An answer whose query
ID has no query waiting, or one with good parity whose kind does not fit its query (an
acknowledge for a PRESENCE query, for example), is ignored and sets ``err_protocol``. A tracker
entry older than 4,096 cycles sets the sticky ``err_timeout`` bit, which is for debug and changes
nothing else.

Eviction
~~~~~~~~

The victim's dirty bit is read when the line is evicted, after any WRITE that was dispatched during
its queries. A dirty victim whose inner_dirty is 0 is written back as WB_HEADER and two WB_DATA
transfers, then FILL_READY follows. A clean victim, an invalid way, or an invalidation
acknowledged with inner_dirty 1 gives only FILL_READY. In the last case the inner caches' data is
newer than the slice's, and the snoop network has already written it to memory.

For example, a FILL of line X reaches a set whose 16 ways are all valid, with EPB 1 on way 3 and
way 9 and NRU choosing way 12 among the rest. Way 3 gets a PRESENCE query and is present, so it
is marked used and excluded. Way 9 gets a PRESENCE query and is absent. It is dirty, so the slice
sends WB_HEADER with way 9's line address, its two beats and then FILL_READY for X. FILL_DATA for
X later lands in way 9 with the EPB that the predictor gave X.

Predictor
---------

The EPB of a fill comes from the locality predictor of "Improving Inclusive Cache Performance
with Two-level Eviction Priority", section III-B. It is seen at the ports only through the
victim choice and the ``PRED_DROPS`` register.

The predictor keeps 1,024 signed 3-bit counters (-4 to 3) indexed by the PC hint, all 0 after
the sweep. A fill gets EPB 1 when the counter of its FILL's ``req_pc`` is below zero. The counter
is read when the FILL is dispatched, so events still waiting in the training queue do not count
for it.

Training uses a fixed sample of 16 of the slice's 256 sets, those with set bits [3:0] equal to
zero (sets 0, 16, 32 and 48 of every bank). Its history holds eight entries for each sampled set,
each with a valid bit, an LRU rank (0 to 7), a PC hint and two 16-bit partial tags (tag bits
[15:0]) of an incoming and a victim line. Two kinds of event train it:

ACCESS
  Every READ and WRITE to a sampled set, when dispatched. A READ answered RETRY is not an
  access, because it is dispatched as a RETRY and not as a lookup. For each valid entry of the
  set, a match of the access's partial tag with the incoming tag increments the entry's counter,
  and a match with the victim tag decrements it. The matched entry is then invalidated. Counters
  saturate.

EVICT
  A fill of a sampled set that evicts a valid victim, at FILL_READY. A match of the victim's
  partial tag with an entry's incoming tag decrements that entry's counter and invalidates the
  entry. The pair (fill's partial tag, victim's partial tag, fill's PC) is then recorded in the
  first invalid entry, or else in the entry of rank 7. It gets rank 0, and entries whose rank
  was below its old rank move down one. Nothing is recorded when the victim way was invalid.

Events wait in a four-entry queue and are trained one at a time in order. An event that finds
the queue full is dropped and counted in ``PRED_DROPS``, which saturates at 65,535. Sampled
events at least 32 cycles apart are never dropped.

What the slice relies on
------------------------

The slice is correct only with the following behaviour from the agents around it:

1. An inner cache with a READ outstanding for a line answers a presence query for it as present,
   and applies an invalidation of it only after its fill or the READ's RETRY.
2. An inner cache with a WRITE outstanding for a line answers a presence query for it as present,
   and acknowledges an invalidation of it only after the WRITE_ACK.
3. After a RETRY, an inner cache acknowledges any pending invalidation of the line before it
   sends the READ again.
4. Modified inner data is never written back through the slice on an invalidation. The snoop
   network writes it to memory and sets inner_dirty.
5. The snoop network keeps the inner_dirty of each query ID's last invalidation and answers an
   INVALIDATE_REPEAT with it.
6. The home agent sends one FILL per line at a time and keeps at most eight FILLs outstanding,
   each from its FILL until it sends the FILL_DATA. It sends FILL_DATA on the request port before
   it hands the line to any inner cache, so that every later request for the line is queued
   behind it. A ninth FILL would wait at the head of the queue in front of the FILL_DATA that
   could free an entry, and the slice would stop.
7. The ring stop and the snoop network are reset with ``rst_n``.

Requests that meet
------------------

These are all the cases where requests meet on one line, one set or one resource. Where the
order is free, the testbench must accept every outcome listed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two requests for one line, from any cores
     - Served in request order. A READ after a WRITE to the line returns the written data.
   * - READ of a line whose FILL has been dispatched and whose FILL_DATA has not
     - RETRY at I+7, with no lookup. In request order, every READ of the line between its FILL and
       its FILL_DATA is answered RETRY.
   * - READ behind a FILL of a present line, which is refused
     - RETRY at I+7, with no lookup, from the dispatch of the FILL's search until its own RETRY
       is dispatched. That RETRY follows the search by eight cycles when no other command
       waits, and every READ dispatched after it is looked up.
   * - READ of a victim candidate
     - RETRY at I+7, with no lookup, from the search that names the candidate until the FILL_DATA
       of that fill is dispatched. A READ dispatched in or after the cycle of the candidate's
       query on ``qry_valid`` is answered RETRY. One dispatched between the FILL and that query may be
       looked up or answered RETRY (the order is free).
   * - READ of a candidate that was answered present
     - The answer releases the candidate to READs. A READ dispatched four or more cycles after the
       answer is on ``qry_rsp`` is looked up normally. One dispatched earlier may get either
       outcome.
   * - WRITE of a line under query or eviction
     - The WRITE is looked up as usual. A hit writes the data and sets dirty, and the eviction
       then writes the line back. The inner caches never send such a WRITE after an eviction,
       because of rules 1 and 2 above.
   * - WRITE of a line whose FILL_DATA has not been dispatched
     - Looked up as usual, so it misses (WRITE_MISS, data dropped). Rule 6 keeps inner caches from
       sending it.
   * - FILL of a line that is present, or whose fill is open
     - RETRY, and ``err_protocol`` is set. The RETRY of a FILL of a present line leaves as a fill
       step, at I+7 of that step. A FILL of a line whose fill is open, or whose earlier refused
       FILL still waits for its RETRY, is answered RETRY at I+7 of its own dispatch.
   * - FILL_DATA for a line with no FILL_READY sent
     - Data dropped, ``err_protocol`` set, no response.
   * - Two FILLs to one set, in any cycles
     - Never the same way. The way chosen for one is reserved from the cycle of its choice.
       Their first searches follow dispatch order, so in a set with invalid ways the FILL
       dispatched first takes the lower way.
   * - Hits to one set in consecutive cycles
     - The second sees the NRU update of the first.
   * - Tag writes to one set in consecutive cycles (a WRITE hit, an eviction, a fill)
     - Both survive. A later command always sees both.
   * - Requests to one bank in consecutive cycles
     - The second may wait for the bank's data array (two cycles for a READ or full write, four
       for a partial write). Results do not change.
   * - Response slots
     - A command waits until all its transfer cycles and credits are free. Responses leave in
       dispatch order.
   * - Write data of several WRITE and FILL_DATA requests
     - Beats are matched to requests in request order, two per request.
   * - Queue head waiting for its beats
     - Later requests wait behind it. Fill steps still go.
   * - A FILL whose counter is being trained
     - The EPB uses the counter as it stands when the FILL is dispatched.
   * - ``err_clear`` in the cycle of a new error
     - The new error stays set.

Resets
------

Core reset
~~~~~~~~~~

While ``rst_n`` is low, the slice drops everything of the core clock domain: the request queue,
the write data buffer, the tracker entries, responses and queries not yet sent and the
predictor queue. No valid, credit or ready is taken or given. After ``rst_n`` rises the
slice spends exactly 64 cycles clearing every tag row of the four banks, the 64 counter rows and
the 32 history rows (valid 0, ranks in way order). All lines are then invalid, so a core reset
also loses the slice's dirty data, and every counter is 0. When the sweep ends the eight
``req_credit`` pulses begin, and ``wdat_ready`` and ``STATUS.ready`` rise with the first of them.

The state at both ends of every port across a core reset is:

=================== ================================= =========================================
Port                Slice, in reset and sweep         After the sweep
=================== ================================= =========================================
request             queue empty, ``req_credit`` low   eight ``req_credit`` pulses, one a cycle.
                                                      The ring stop starts from zero credits.
write data          ``wdat_ready`` low                ``wdat_ready`` high, buffer empty
response            ``rsp_valid`` low,                slice holds 16 credits.
                    ``rsp_credit`` ignored while      The receiver starts with empty buffers.
                    ``rst_n`` is low
query               ``qry_valid`` low,                slice holds 8 credits.
                    ``qry_credit``, ``qry_rsp_valid`` The snoop network drops open queries.
                    ignored while ``rst_n`` is low
register port       access held (see below)           held access completes
ring                zeros while the synchronized      two-cycle pass-through
                    reset is asserted, then the
                    two-cycle pass-through
=================== ================================= =========================================

After ``rst_n`` rises, ``rsp_credit``, ``qry_credit`` and ``qry_rsp_valid`` come only for transfers
and queries sent after the reset.

The first request may be sent in the cycle after the first ``req_credit`` pulse is seen, and the
first write beat in the first cycle that ``wdat_ready`` is high. The testbench should send one of
each in those cycles. It must not depend on the exact number of cycles from ``rst_n`` to the
first credit, which is about 68.

Both ring stages are cleared while the synchronized core reset is asserted, so
``ring_out_data`` is zero from the first ``clk`` edge after ``rst_n`` falls until two cycles after
the synchronized reset is released. At all other times it equals ``ring_in_data`` of exactly two
cycles earlier.

Register reset and the register port across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register side does each access in the core clock domain. A write is done exactly once, when
the core side sees the synchronized ``cfg_req`` rise.

``cfg_rst_n`` alone, in the middle of a handshake, drops the register side to idle with
``cfg_ack`` low. The core side finishes on its own, dropping its acknowledge when it sees the
request low. A write whose request the core side had seen is done, and one it had not seen is
not done, so no write is done twice or lost half-way. The requester must start its access again
after the reset. An access started in the first ``cfg_clk`` cycle after ``cfg_rst_n`` rises is
served normally, only later by the few cycles that the core side needs to return to idle. A
request raised while ``cfg_rst_n`` is low and still high after its release is served once; one
raised and dropped inside the reset is not done. A register reset at the edge that would raise
``cfg_ack`` leaves that access's read data (zero for a write) on ``cfg_rdata``. A register reset
does not touch the core clock domain, its traffic or its register values.

An access started while ``rst_n`` is low, or during the sweep, is held and acknowledged after the
sweep ends, with the values after the reset. An access in flight when ``rst_n`` falls is
acknowledged once, and a read may return values from before or after the reset.

Registers
---------

The registers are 32 bits wide at byte addresses on ``cfg_addr``. ``CONTROL`` reads 0. Addresses
not in the table, unaligned ones included, read 0, and writes to read-only registers are ignored.
Every register is in the core clock domain and is cleared by ``rst_n``, apart from ``ID``.

======= ============= ====== ================================================================
Address Name          Access Contents
======= ============= ====== ================================================================
0x00    ID            RO     ``0x4C4C4301``
0x04    STATUS        RO     see below
0x08    CONTROL       WO     [0] mbist_start (only with ``mbist_en`` high), [1] err_clear
0x0C    MBIST_CYCLES  RO     cycles of the last BIST run
0x10    MBIST_FAIL0   RO     fail bits 31 to 0
0x14    MBIST_FAIL1   RO     fail bits 63 to 32
0x18    MBIST_FAIL2   RO     fail bits 76 to 64 in [12:0]
0x1C    PRED_DROPS    RO     predictor events dropped, [15:0]
======= ============= ====== ================================================================

``STATUS`` bits:

==== ============= ==============================================================
Bit  Name          Meaning
==== ============= ==============================================================
0    ready         the sweep after the last core reset has ended
1    mbist_busy    a BIST run is in progress
2    mbist_done    the last BIST run has finished; cleared when a run starts and
                   by a core reset
3    mbist_fail    at least one of the 77 fail bits is set
4    err_parity    a query response had bad parity
5    err_timeout   a tracker entry was older than 4,096 cycles
6    err_protocol  a request without credit, a reserved op, a FILL of a present or
                   filling line, a FILL_DATA with no FILL_READY, or a query answer
                   that fits no waiting query
==== ============= ==============================================================

The three error bits are sticky. Writing ``CONTROL`` with bit 1 set clears them, and so does a
core reset.

Memory test
-----------

The slice tests all 77 SRAM macros with March C- at 0.9 GHz: up(w0), up(r0,w1), up(r1,w0),
down(r0,w1), down(r1,w0), up(r0), one operation per cycle, with all-zero and all-one data. To run
it, hold ``rst_n`` low, raise ``mbist_en``, release ``rst_n``, wait for ``STATUS.ready`` and write
``CONTROL`` with bit 0 set. ``mbist_busy`` is 1 during the run, and ``mbist_done`` rises when
every fail bit is final. To return to functional use, hold ``rst_n`` low again and drop
``mbist_en``. The sweep then clears what the test left in the tags and tables.

The run takes five sessions of at most 16 active macros:

========= ==================================================== ====== ==========
Session   Macros                                               Rows   Cycles
========= ==================================================== ====== ==========
0 to 3    data macros 4s to 4s+3 of every bank (16)            256    2,560 each
4         both tag macros of every bank, the counter macro and 64     640
          the four history macros (13)
========= ==================================================== ====== ==========

That is 10,880 cycles plus a few between sessions, under 11,000 in all. ``MBIST_CYCLES`` gives
the count of the last run. A macro with fewer rows than its session idles at the rows beyond its
depth.

Each macro has one fail bit:

================================================ =============
Macro                                            Fail bit
================================================ =============
bank b, data macro m (0 to 15)                   18b + m
bank b, tag macro t (macro 0 holds ways 0 to 7)  18b + 16 + t
counter macro                                    72
history macro r (0 to 3)                         73 + r
================================================ =============

For example, a fault in data macro 5 of bank 2 sets fail bit 41, which is bit 9 of
``MBIST_FAIL1``.

Scan
----

The scan ports are ``scan_in`` and ``scan_out``, 90 chains of at most 400 flops each, every chain
within one clock domain and one partition. Shift runs with ``scan_en`` high and both clocks at
100 MHz.

======== ===================================================
Chains   Partition and clock
======== ===================================================
[63:0]   banks, 16 each, bank b at 16b to 16b+15, ``clk``
[73:64]  control partition, ``clk``
[87:74]  top, ``clk``
[89:88]  top, ``cfg_clk``
======== ===================================================

A chain may invert its data, because the scan flops of the cell library have only an inverted
output. The scan description handed over with the layout gives the length and inversion of
every chain.

Both resets must be held low while ``scan_en`` is high. The port registers are scan flops, so
during shift every output carries chain data and must be ignored. The two reset synchronizers
are not in the chains, and the synchronized resets stay asserted through the shift. After
``scan_en`` falls, ``rst_n`` must stay low for at least two rising edges of ``clk`` before the
outputs are quiet. The first edge clears the valid, credit and ready registers at the ports and
the response and query registers of the partitions, and the second passes those zeros on to the
response and query fields at the ports. ``cfg_rst_n`` must stay low for at least one rising edge
of ``cfg_clk``, which clears ``cfg_ack``. ``cfg_rdata`` keeps chain data until the first register
access.
