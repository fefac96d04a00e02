Protocol models
===============

Two Murphi models check the slice's protocol before and beside the RTL. The message model
(``model/messages.m``) follows every request, response and query between two inner caches, the
home agent, the snoop network and one slice. The pipeline model (``model/pipeline.m``) follows a
bank's tag pipeline cycle by cycle, with control's booking rules and two fills in one set. Both
are checked with Rumur by ``make model``, which fails when a model finds an error or runs longer
than five minutes.

Message model
-------------

The slice has one set of two ways, a request queue of three entries, a response channel of three
and one tracker entry. Three lines compete for the set, because a fill evicts a valid line only
when the set holds fewer ways than there are lines. Each inner cache holds a line invalid, clean
or modified, and keeps the behaviour that Slice interface lists under What the slice relies on.
The run has four new READs and two stores in all, and one query response with bad parity.

The slice takes the queue head atomically, as READ (hit, miss or RETRY), WRITE (hit or miss),
FILL or FILL_DATA. Its tracker searches, queries, evicts and commits as separate steps, with the
victim search of the slice and the presence limit scaled as described below. The snoop network
asks both inner caches and answers with present and inner_dirty, and repeats its stored
inner_dirty for INVALIDATE_REPEAT. The home agent turns a READ_MISS into a FILL, reads memory at
FILL_READY and sends FILL_DATA, and the ring stop delivers responses in order.

Data is followed by a flag on every copy (memory, slice, inner caches and every message that
carries data) that says whether it holds the newest value. A store clears the flag on every other
copy. The model checks:

========================== ========================================================================
Check                      Meaning
========================== ========================================================================
inclusion                  a line held by an inner cache is valid in the slice, or its FILL_READY
                           has been sent and its FILL_DATA not yet written
no lost write              some copy of every line holds the newest value
a clean line matches       a clean valid line that holds the newest value has it in memory too
memory
one way per line           no line is valid in two ways
reserved ways              a reserved way belongs to exactly one fill
read order                 every READ returns the newest value, and every fill reads it from memory
unexpected messages        a DATA, RETRY or READ_MISS with no READ, a WRITE_ACK with no WRITE,
                           a WRITE_MISS, a FILL_READY with no FILL, a FILL of a present or filling
                           line, or a FILL_DATA with no FILL_READY is an error
progress                   from every reachable state, a state with nothing outstanding can be
                           reached, and no state is stuck
========================== ========================================================================

Pipeline model
--------------

The bank has one set of three ways in two tag rows (ways 0 and 1 in one, way 2 in the other),
four lines and two tracker entries. A command passes T1 (tag read), T2 (compare, and forwarding
of the T3 write) and T3 (NRU, victim search, reservation, tag write), exactly as in the bank. Only
the row of the changed way is written. Control dispatches at most one command per cycle and obeys
the tag slot rule and the data array booking of the plan. Fills arrive, queries are answered and
fill data arrives at any cycle. Control turns a READ of a line under a fill or an eviction into a
RETRY, so such READs never reach the tags.

The model checks:

=============================== ===================================================================
Check                           Meaning
=============================== ===================================================================
no stale row                    the row a command uses in T3 equals the tag macros at that moment
no tag collision                no cycle both reads and writes the tag macros
data order                      data array uses never overlap and stay in dispatch order
two fills never take one way    a search never picks a way that another fill holds
eviction of the queried line    FINISH invalidates exactly the line that was queried
fill into a free way            COMMIT writes a reserved, invalid way
one way per line                no line is valid in two ways
reserved ways                   a reserved way belongs to exactly one fill or COMMIT in flight
=============================== ===================================================================

Decisions
---------

We had to settle these while writing the models:

1. The message model has one tracker and a presence limit of one. A search must always find a
   way, which needs WAYS > (TRACKERS - 1) + the presence limit. The slice has 16 > 7 + 2, and the
   two-way model 2 > 0 + 1. Two fills in one set are left to the pipeline model, which has three
   ways, two trackers and the same limit of one.
2. The home agent sends FILL_DATA on the request port before the line reaches an inner cache.
   Otherwise a WRITE of the new line can overtake the FILL_DATA and miss. This is now rule 6 of
   What the slice relies on.
3. Ownership among the inner caches belongs to the snoop network, which is not modelled. A core
   may store only when no other core holds or is reading the line, and may read only when no
   other core holds it modified or has a WRITE of it outstanding. With these rules every READ
   must return the newest value.
4. Write data travels with its request, and a writeback travels with its FILL_READY as one
   response, because they take four consecutive slots. The matching of beats to requests is
   left to the testbench.
5. In the message model a READ of a candidate is retried from the search to the eviction, and
   misses after it. The slice keeps retrying until the fill's commit, which only turns some misses
   into RETRYs.
6. The pipeline model leaves out the crossing cycle T0. It delays every command alike, and only
   makes the status loop one cycle shorter than in the bank, which adds cases and removes none.
7. The pipeline model leaves out the EPB, so the search is the NRU choice. With the EPB the run
   passed 31 million states in ten minutes without finishing. The EPB only reorders the choice
   among the same free ways, and the victim order is checked by the testbench.
8. The pipeline model has no progress check. An idle cycle is always possible and every booking
   ends within seven cycles, so a waiting command can always be dispatched. Deadlock is the message
   model's job.

What they leave out
-------------------

Neither model has the reset and its sweep, the credit counters (the queue depths stand for
them), query credits, the timeout, the predictor, more than one set or bank, byte enables and
partial data, reserved opcodes, the register port or the BIST. These are covered by the testbench
runs ``core_reset``, ``cfg_reset``, ``predictor``, ``mbist`` and ``hazards``.

Results
-------

``make model`` with four threads on the project's machine, with other work running:

============ ============ =============== ========= ======================================
Model        States       Rules fired     Time      Result
============ ============ =============== ========= ======================================
messages     1,530,236    5,549,921       72 s      no error, all 9 cover points reached
pipeline     2,276,056    9,434,880       46 s      no error, all 8 cover points reached
============ ============ =============== ========= ======================================

The cover points show that the cases of interest are reached. In the message model they include
a READ retried during a fill and under an eviction, a WRITE to a victim candidate, a dirty victim
written back, an invalidation of a modified inner copy and a repeated invalidation. In the
pipeline model they include forwarding that changes a row, two searches one cycle apart, and
searches one cycle after an eviction and after a fill of the same line.

Two facts about the bank came out of the covers. Tag writes one cycle apart happen only as a
WRITE or COMMIT followed by a FINISH, because the data array booking keeps READ, WRITE and COMMIT
at least two cycles behind each other. Forwarding therefore serves only SEARCH and FINISH. Writing
the whole 16-way set on every tag write, in place of the changed macro alone, is equally safe
(the model with that change passes with the same state count).

Faults found
------------

We ran each model with the rules of the first plan, and with the cases of the second review, to
check that the models find them. Each counterexample is a case in the testbench run named.

.. list-table::
   :header-rows: 1
   :widths: 32 38 30

   * - Rule changed in the model
     - Counterexample
     - Testbench run
   * - A READ of a candidate waits at the queue head instead of RETRY
     - Deadlock in 38 steps. Core 0's READ of line V waits at the queue head for V's eviction,
       which waits for the invalidation that core 0 holds back until its READ is answered.
     - ``hazards`` run, with a READ of V from the core that V's invalidation waits for
   * - A READ of a line under a fill waits at the queue head
     - Deadlock in 18 steps. The FILL_DATA that would end the fill is queued behind the READ.
     - ``hazards`` run, with a READ of X between FILL and FILL_DATA of X
   * - The victim's dirty bit is taken at the search
     - Lost write in 37 steps. A WRITE of the candidate is dispatched during its query, and the eviction
       drops the line as clean.
     - ``hazards`` run, with a WRITE of the candidate during its query, then its writeback data checked
   * - A bad invalidation acknowledge is answered by a new INVALIDATE
     - Lost write in 47 steps. The new acknowledge says clean, and the slice's older copy
       overwrites the inner caches' data in memory.
     - ``replace`` run, with a corrupted acknowledge with inner_dirty 1, no writeback expected
   * - A READ of a candidate under query is looked up
     - Inclusion broken in 37 steps. The READ hits between the absent answer and the eviction.
     - ``hazards`` run, with a READ of the candidate after its query leaves
   * - An inner cache answers absent with a READ outstanding
     - Inclusion broken in 39 steps.
     - ``replace`` run, with the testbench's inner caches answer present with a READ outstanding
   * - An inner cache acknowledges an invalidation before its WRITE_ACK
     - Lost write in 44 steps. The WRITE then misses the evicted line.
     - ``hazards`` run, with an invalidation of a line with a WRITE outstanding
   * - No forwarding from T3 to T2
     - Stale row in 22 steps. A FINISH is dispatched one cycle after another fill's COMMIT to the set
       and rebuilds its row without the new line.
     - ``hazards`` run, with two fills to one set whose FILL_DATA and eviction meet, and a FILL of X right
       after the FILL_DATA of X (RETRY and ``err_protocol`` expected)
   * - No tag slot rule
     - Tag read and write in one cycle, 11 steps (a SEARCH two cycles after a FINISH).
     - ``hazards`` run, with commands to one bank at every offset after a WRITE hit
   * - The way is reserved at the eviction, not at the search
     - Two fills take one way in 9 steps (two SEARCHes two cycles apart on an empty set).
     - ``hazards`` run, with FILL pairs to one set 1 to 5 cycles apart
   * - The search does not check whether the FILL's line is present
     - The line is valid in two ways, 29 steps.
     - ``hazards`` run, with a FILL of a present line, RETRY and ``err_protocol`` expected
   * - No data array booking
     - Two READs one cycle apart share the data array, 2 steps.
     - ``hazards`` run, with partial WRITEs and READs of one line one cycle apart

The step counts are those of the traces that Rumur printed. With four threads a trace need not be
the shortest.
