Design review
=============

The plan was reviewed before design work by engineers who had only the requirements and the
plan. They worked concrete cases through it and reported the faults that they could show. All
eight were fixed in the plan, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A fill evicts a dirty victim that answered absent. The writeback carried only the fill's
       source and ID, so memory could not tell where the data belonged.
     - high
     - A writeback starts with WB_HEADER, which holds the victim's 40-bit line address, and
       control books its slots with the FILL_READY.
     - ``replace`` run, with a dirty, absent victim, with the address and data that memory receives
   * - 2
     - A partial WRITE reads and rewrites its data pair over four cycles, and a READ dispatched a
       cycle later reads the same pair in between. The WRITE's beats had no buffer in the bank.
     - high
     - Control books each bank's data array by cycle (two cycles for a read or full write, four
       for a partial write, two for a victim read-out). A WRITE is dispatched only when both beats are
       in the top's buffer.
     - ``hazards`` run, with partial WRITEs and READs of one line and its pair partner one cycle apart.
       Pipeline model (data order).
   * - 3
     - A victim answers absent, a core reads it before the eviction and keeps a line that the
       slice no longer tracks. A core whose fill is in flight also answered absent.
     - high
     - A READ of a candidate is answered RETRY (see the second review, case 1). Inner caches
       answer present with a READ outstanding. A victim taken without a presence query is
       invalidated first.
     - Message model (inclusion). ``hazards`` run, with a READ of the candidate between its answer and
       its eviction.
   * - 4
     - Two FILLs to one set both take the first invalid way. Two write hits to one tag row
       rebuild it from the same old read and lose a dirty bit. NRU could pick a way whose EPB
       was set.
     - high
     - Each bank keeps a reserved mask per set, set in the cycle of the choice. A tag write takes
       the row being written one cycle earlier. NRU chooses only among ways whose EPB is clear.
     - Pipeline model. ``hazards`` run, with FILL pairs and WRITE pairs to one set 1 to 5 cycles apart.
       ``replace`` for the victim order.
   * - 5
     - Three FILLs fill a bank's fill buffer during two query round trips each, so write data
       stops for every bank, and a lost query response held a tracker entry forever.
     - high
     - Fills come in two steps (FILL, then FILL_DATA after FILL_READY), at most eight
       outstanding, so fill data never waits in the slice. Inner dirty data goes to memory
       through the snoop network. Bad response parity counts as present or repeats the
       invalidation, and sets an error bit. An old entry sets a timeout bit.
     - Message model (progress, no lost write). ``replace`` run, with answers delayed 200 cycles, a WRITE
       to another bank behind the FILLs, and a corrupted response.
   * - 6
     - ``rst_n`` falls with fill data and queries outstanding. If the far end keeps running, its
       beats attach to the next WRITE, old answers match reused IDs and credits are lost.
     - medium
     - A core reset clears both ends of every ``clk`` port. The slice takes no valid or credit
       until its sweep ends, and its credit counters then start full.
     - ``core_reset`` run, with a reset with fill data and queries outstanding, then a WRITE on the first
       credit
   * - 7
     - The sweep did not clear the history macros, so the first sampled access wrote X into the
       counters and the next EPB was X.
     - medium
     - The sweep also clears the 32 history rows (valid 0, a legal LRU order).
     - Four-state simulation with sampled traffic right after reset. ``predictor``.
   * - 8
     - A BIST session of all 18 macros of one bank draws 44 mW there, two to three times its
       functional peak, so the drop exceeds what a grid sized for traffic allows.
     - high
     - Sessions go by macro row across the banks: four sessions of four data macros in every
       bank, then the 13 tag, counter and history macros. The cycle count is unchanged.
     - Static IR drop of each session's active set in mbist. ``mbist`` for the cycle count.

The busiest cut of the south band carries about 1,040 horizontal wires, near the capacity of M4
and M6 after the router's derating. This is a watch point and not a fault, and the band's height
is set from the first global route of the top.

Second review
-------------

The plan as fixed above was reviewed again with the cases below. Each is settled by the design
as it now stands.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Outcome in the design
     - Covered by
   * - 1
     - Core 5's READ of V waits at the queue head behind V's eviction, while V's invalidation waits
       for core 5's fill. Neither can go.
     - high
     - A READ of a candidate or of a line under a fill is answered RETRY at its fixed time and
       never waits. The inner cache acknowledges the pending invalidation before it sends the
       READ again.
     - Message model (progress), which finds this deadlock when the READ waits. ``hazards``.
   * - 2
     - A WRITE crosses the eviction of its line and its modified data is lost.
     - high
     - WRITEs are never held. An inner cache answers present for a line with a WRITE outstanding
       and acknowledges an invalidation only after the WRITE_ACK, and the eviction reads the
       dirty bit again after any WRITE that crossed.
     - Message model (no lost write), which finds the loss when the dirty bit is taken at the
       search. ``hazards``.
   * - 3
     - Requests sent during the sweep after reset are lost with their credits.
     - medium
     - The ring stop's request credits start at zero, and the slice returns one for each queue
       entry after the sweep, so nothing can be sent before the slice can take it.
     - ``core_reset``, with a request in the cycle after the first credit.
   * - 4
     - An invalidation repeated after a parity error is answered clean, and the slice's older
       copy overwrites newer data in memory.
     - high
     - The slice sends INVALIDATE_REPEAT, and the snoop network answers it with the inner_dirty
       of the original invalidation.
     - Message model (no lost write), which finds the overwrite when a new INVALIDATE is sent.
       ``replace`` with a corrupted acknowledge.
