Chip integration
================

The chip places ``llc_slice`` as a hard block 32 times, in rows of slices that touch east to west.
Each slice passes its western neighbour's ring data to its eastern neighbour in exactly two
cycles, so neighbouring slices join by abutment and the chip routes no ring wire between them.
Every other port lies on the north or south edge: the ring stop's request, write and response
ports and the clock on the south edge, and the snoop network's query port, the register port and
the test ports on the north edge. What the slice does at these ports is specified in `Slice
interface <interface.rst>`_, and this page gives what the chip needs to place, power, clock and
time it.

Outline and pins
----------------

The block is 565.056 um wide and 515.16 um tall, which is 10,464 placement sites by 1,908 rows
of the cell library, so a row of abutted slices keeps the row grid. It uses the metals up to M9:
signals end on M7, and M8 and M9 carry the supply. Every signal pin is a 24 nm wide shape at the
die edge, on M5 on the north and south edges and on M4 on the west and east edges. A position
is the distance from the west edge on the north and south edges, and the depth below the top
edge on the west and east edges.

========== ============================================================ ====== ===================
Edge       Ports                                                        Layer  Position (um)
========== ============================================================ ====== ===================
south      ``wdat_be``, ``wdat_data``, ``wdat_ready``, ``wdat_valid``    M5     2.4 to 214.5
south      ``req_credit``, ``req_valid``, ``req_op``, ``req_addr``,     M5     242.3 to 300.8
           ``req_pc``, ``req_src``, ``req_id``
south      ``clk``                                                      M5     301.5
south      ``rst_n``, ``rsp_credit``                                    M5     302.3 to 303.0
south      ``rsp_valid``, ``rsp_kind``, ``rsp_src``, ``rsp_id``,        M5     350.6 to 562.7
           ``rsp_data``
north      ``scan_in``, ``scan_out`` [15:0] (bank 0)                    M5     21.6 to 117.2
north      ``scan_in``, ``scan_out`` [31:16] (bank 1)                   M5     163.7 to 259.4
north      ``cfg_clk``                                                  M5     195.9
north      ``cfg_rst_n``, ``cfg_req``, ``cfg_we``, ``cfg_addr``,        M5     196.2 to 227.2
           ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
north      ``qry_valid``, ``qry_kind``, ``qry_addr``, ``qry_qid``,      M5     263.2 to 292.0
           ``qry_credit``, ``qry_rsp``, ``qry_rsp_valid``
north      ``mbist_en``, ``scan_en``                                    M5     292.4 to 292.9
north      ``scan_in``, ``scan_out`` [73:64] (control)                  M5     293.3 to 302.0
north      ``scan_in``, ``scan_out`` [47:32] (bank 2)                   M5     305.8 to 401.5
north      ``scan_in``, ``scan_out`` [89:74] (top's own chains)         M5     338.3 to 369.0
north      ``scan_in``, ``scan_out`` [63:48] (bank 3)                   M5     447.9 to 543.6
west       ``ring_in_data`` [287:0]                                     M4     1.02 to 28.57 down
east       ``ring_out_data`` [287:0]                                    M4     1.02 to 28.57 down
========== ============================================================ ====== ===================

The scan pins of each bank stand in two groups over the bank's own test pins. The register port
lies between the two groups of bank 1, and the top's own chains between those of bank 2. Within a
group the pins follow bit order, and a chain's ``scan_in`` and ``scan_out`` stand side by side.

Abutment
--------

Slices are placed unmirrored (orientation N) with the east edge of one on the west edge of the
next. ``ring_out_data[i]`` of the western slice then meets ``ring_in_data[i]`` of the eastern one,
because both pins of bit ``i`` lie on M4 at the same height, 1.02 + 0.096 i um below the top
edge. No other signal pin lies on the west or east edge. The M1 and M2 rails and the M8 straps of
both supplies also reach the west and east edges at the same heights, so they join VDD to VDD
and VSS to VSS across the seam. ``make check-ring-pins`` checks the rule on the slice's abstract
and fails on a missing pin, a pin on the wrong layer or at another height, or any other signal
pin on those edges. ``make handoff`` runs it on every abstract that it writes. The full pin table
is at the end of this page.

Mirroring a slice about the vertical axis would swap its ring edges, so a row must not be
flipped. Where the ring leaves the end of a row, the chip routes ``ring_out_data`` of the last
slice to ``ring_in_data`` of the next row's first slice, and that wire must fit inside the
ring's margin below.

The ring needs no logic of the chip's. Its data leaves a register in the second ring stage of
one slice and is taken by the first stage of the next. With the clock at the same moment on both
``clk`` pins, the ring paths across the seam leave these margins (routed netlists and
extraction, with the constraints' 5% on-chip variation and their 35 ps setup and 8 ps hold
uncertainty):

====== ============= ================
Corner Setup margin  Hold margin
====== ============= ================
SS     232.5 ps      316.8 ps
TT     497.3 ps      217.4 ps
FF     642.8 ps      158.0 ps
====== ============= ================

A clock that reaches the eastern slice later adds to its setup margin and takes the same amount
from its hold margin, and the other way round. The chip's tree must therefore keep the skew
between the ``clk`` pins of two abutted slices well under 158 ps, the hold margin at FF.

Clocks
------

``clk`` enters on the south edge at 301.5 um, under control. The slice's own tree reaches every
register of the top and a branch into each partition, balanced so that all of them see the
clock together. The chip must count that tree's delay when it balances its own, because every
port budget of the slice counts from the mean clock arrival at the top's registers. The delays
below run from the ``clk`` pin to the clock pins of the flops, at nominal delay (no on-chip
variation), from every level's routed netlist and extracted parasitics:

======== ==================== ================ ================ ====================
Corner   Top's own 4,414      Banks, 3,731     Control, 3,072   All 22,410 flops
         flops, mean          each, mean       mean             min to max
======== ==================== ================ ================ ====================
SS       397.9 ps             406.2 to 426.7   410.7 ps         377.0 to 440.9 ps
TT       302.9 ps             310.6 to 322.6   308.6 ps         290.2 to 334.4 ps
FF       249.8 ps             256.0 to 264.0   251.6 ps         240.4 to 276.1 ps
======== ==================== ================ ================ ====================

The SRAM macros are clocked within about the same span, from 383 to 450 ps at SS. The figures
were measured on the routed databases of every level of the make signoff run at b6c443a.
``make handoff`` measures them again on every handoff (``llc_slice_clock.tsv``), and the ring's
margins with them (``llc_slice_ring.tsv``).

``cfg_clk`` enters on the north edge at 195.9 um and clocks only the register side of
``llc_cfg`` with its reset synchronizer, 58 flops, 64.9 ps after the pin at SS and 36.8 ps at
FF. It is asynchronous to ``clk``, and the slice crosses between the two itself, so the chip's
tree needs no fixed relation between them.

Resets and test modes
---------------------

``rst_n`` and ``cfg_rst_n`` are active low and may be asserted at any time. Each is synchronized
inside the slice by two flops on its own clock, so its release needs no timing of the chip's.
The ring stop and the snoop network must be reset with ``rst_n`` (see What the slice expects).

``mbist_en`` and ``scan_en`` are static. The chip's test controller may change them only as
follows:

============== ===============================================================================
Mode           Sequence
============== ===============================================================================
functional     ``mbist_en`` and ``scan_en`` low. A change of ``mbist_en`` back to 0 happens
               only while ``rst_n`` is low.
memory test    Hold ``rst_n`` low, raise ``mbist_en``, release ``rst_n``, wait for
               ``STATUS.ready``, then write ``CONTROL`` with bit 0 set. The ring stop and the
               snoop network must leave the request, write and query ports idle. To return,
               hold ``rst_n`` low again and drop ``mbist_en``.
scan shift     Both resets low before ``scan_en`` rises and while it is high, with ``clk`` and
               ``cfg_clk`` at 100 MHz. After ``scan_en`` falls, hold ``rst_n`` low for at least
               two rising edges of ``clk`` and ``cfg_rst_n`` for at least one of ``cfg_clk``.
               Every output carries chain data during shift.
============== ===============================================================================

Supply and bumps
----------------

The slice is fed from bumps over its own area, one array for each rail, so the chip routes no
supply to its edges. Each rail has a bump every 50 um in both directions, and the two rails
alternate along each row 25 um apart, as ``flow/llc_slice/bumps.tcl`` places them:

==== ====================== ======== ========= ======= ==========================
Rail First bump (x, y), um  Pitch    Bumps     Pad     Landing
==== ====================== ======== ========= ======= ==========================
VDD  20.0, 32.5             50 um    11 x 10   16 um   M9 straps under each column
VSS  45.0, 32.5             50 um    11 x 10   16 um   M9 straps under each column
==== ====================== ======== ========= ======= ==========================

In the top the grid runs from the M9 straps under the bumps through M8 and M7 down to the M1 and
M2 rails. Over every partition a finer M7 grid, with straps 2.16 um apart on each rail, lands on
all of the partition's own M6 supply pins by via stacks. The slice's abstract gives each supply
a pin made of its M9 straps, where the chip's bump vias land. The nominal supply is 0.7 V.

The slice takes the whole static drop limit of 3% (21 mV) for itself, from the bumps down to the
cells: 1% inside a partition and 2% in the top's grid. Its analyses hold every bump at exactly
0.7 V, so the drop in the chip's package, bumps and redistribution layer is the chip's own and
comes on top. In the make signoff run at b6c443a the figures are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power at the workload
     - 436 mW
     - the top's sign-off
   * - mean current of a bump
     - 5.7 mA on either rail
     - from that power at 0.7 V over 110 bumps
   * - highest current of one bump
     - 37.3 mA on VDD (bump at 270, 32.5 um), 36.6 mA on VSS (bump at 295, 32.5 um)
     - the top's sign-off, the current out of each bump's feed points on M9
   * - drop inside a bank, worse rail
     - 0.64% (4.46 mV, VSS)
     - the bank's sign-off
   * - drop inside control, worse rail
     - 0.56% (3.95 mV, VDD)
     - control's sign-off
   * - drop in the top's grid, sign-off
     - 1.76% (12.3 mV) on VDD, 1.88% (13.2 mV) on VSS, both at control's pins near (282.6, 26.5 um)
     - the top's sign-off (check ``ir``)
   * - drop in the top's grid, own check
     - 1.64% (11.50 mV) on VDD, 1.74% (12.20 mV) on VSS
     - ``make check-session-ir-llc_slice`` at the workload's 432 mW

The busiest bumps are the two nearest control, at the south edge, and each carries about 6.5 times
the mean. The other bumps carry 18 mA at most.

Ports and budgets
-----------------

Every port of the slice is registered at the slice's edge, so the chip sees one register at each
end of every path. The constraints give each interface a share of the 1,111 ps period outside
the slice, counted from the mean clock arrival at the top's registers. The chip must deliver
inputs and take outputs within these shares:

==================== ======================================================= ======== =========
Interface            Ports                                                   func,    shift
                                                                             mbist
==================== ======================================================= ======== =========
south edge           ``req_*``, ``wdat_*``, ``rsp_*``                        445 ps   3,000 ps
presence query       ``qry_valid``, ``qry_kind``, ``qry_addr``, ``qry_qid``; 610 ps   3,000 ps
                     ``qry_credit``, ``qry_rsp_valid``, ``qry_rsp``
ring                 ``ring_in_data``, ``ring_out_data``                     500 ps   3,000 ps
register port        ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``;   3,000 ps 3,000 ps
                     ``cfg_ack``, ``cfg_rdata`` (of ``cfg_clk``)
scan                 ``scan_in``, ``scan_out``                               445 ps   3,000 ps
resets               ``rst_n``, ``cfg_rst_n``                                1,000 ps 1,000 ps
==================== ======================================================= ======== =========

Each share is both the input delay and the output delay of its ports, and every minimum delay
is 0. The resets are the exception: they reach only their synchronizers, so they are bounded to
1,000 ps from the pin and have no hold check. The shares of the partitions inside the slice, and
how the period was split between the levels, are in `Partition port budgets <budgets.rst>`_.

The presence-query loop runs through the chip. A fill's query leaves control, is registered in
the top's north band and leaves on ``qry_*``. The snoop network answers on ``qry_rsp`` in any
later cycle, and the answer is registered again in the north band on its way back to control.
The north band sits at the top of the die, close to the query pins, which lie over the channel
between ``u_bank1`` and ``u_bank2``. The 610 ps share in each direction is there for the chip's
long wire to the distant snoop network. The slice puts no bound on the snoop network's latency.
It holds at most eight queries, one for each query credit, and a replacement waits for its
answers. A tracker entry older than 4,096 cycles only sets the debug bit ``err_timeout``.

What the slice expects
----------------------

Slice interface specifies both protocols in full: Flow control gives the credits and Queries the
answers. The points below are those that the chip's agents must keep:

* The ring stop and the snoop network are reset with ``rst_n``, and a core reset clears both
  ends of every ``clk`` port. After the reset the ring stop holds no request credit until the
  slice sends its eight ``req_credit`` pulses, and the slice holds 16 response credits and eight
  query credits.
* The ring stop sends a request only with a credit, and returns each response credit with one
  pulse of ``rsp_credit`` when it frees the buffer. It sends write beats on ``wdat_valid`` and
  ``wdat_ready`` in request order, two for each WRITE and FILL_DATA.
* The home agent behind the ring stop keeps at most eight FILLs outstanding, one for each line,
  and sends each FILL_DATA on the request port before it hands the line to any inner cache.
* The snoop network returns each query credit with a pulse of ``qry_credit``, answers every
  query once with its query ID and both parity bits, and answers an INVALIDATE_REPEAT with the
  inner_dirty of the original invalidation.
* The snoop network writes modified inner data to memory itself and sets inner_dirty, and never
  sends it back through the slice.
* Inner caches answer a query for a line with a read or write outstanding as present, and apply
  an invalidation only after that access completes, as What the slice relies on states.
* In memory test the request, write and query ports stay idle.

Views
-----

``make handoff`` writes every level's views into ``build/handoff/NAME/`` (``HANDOFF_OUT`` names
another folder). It first brings each level to its routed database (``handoff-llc_bank``,
``handoff-llc_ctrl``, then ``gds-llc_slice``), then writes the views below from those databases,
checks the slice's ring pins and writes ``build/handoff/manifest.tsv``. The manifest lists every
file with its size and SHA-256, and the commit of the tree, with a note of every tracked file
that differed from it. With ``HANDOFF_LAYOUTS=`` the target takes the databases as they stand
and rebuilds no stage. Nothing it writes is committed.

================================================= ==================================================
File                                              Contents
================================================= ==================================================
``NAME.gds``                                      layout, the slice's with the partitions' merged in
``NAME.v``                                        routed netlist, the slice's with the partitions as
                                                  modules
``NAME.lef``                                      abstract, every layer in use blocked over the die
``NAME_ss.lib``, ``_tt.lib``, ``_ff.lib``         timing view at SS, TT and FF
``NAME_ss.spef``, ``_tt.spef``, ``_ff.spef``      parasitics for each corner
``NAME_func.sdc``, ``_mbist.sdc``, ``_shift.sdc`` constraints of each mode
``NAME_scan_chains.tsv``                          each chain's ports, clock, length, whether it
                                                  inverts, and its lockup latches
``NAME_scan_flops.tsv``                           each chain's flops in shift order, position 0 next
                                                  to ``scan_in``
``llc_slice_clock.tsv``                           clock arrival at the slice's sinks at each corner
                                                  (Clocks)
``llc_slice_ring.tsv``                            the ring's margins across abutment at each corner
                                                  (Abutment)
================================================= ==================================================

Each timing view is written by ``flow/common/write_views.tcl`` in a session of its own,
with one corner's libraries loaded, the extracted parasitics and the functional constraints with
``mbist_en`` left free, so that the BIST paths stay in the model. Those constraints are read
without ``set_driving_cell``, which would otherwise add the clock port's driver to every arc. The
slice's views are written on the partitions' views of the same corner. The model writer leaves
out exceptions that name an end point (``-to``), here the bounds between ``clk`` and
``cfg_clk``, which can only make the slice's view stricter than the slice. The partitions'
abstracts and views come out byte for byte the same as those that their own handoff writes for
the top. The slice's abstract also gets the supply pins on its M9 straps (Supply and bumps),
which the layout itself gives only where the grid meets the die edge.

The ASAP7 platform gives one set of extraction rules, with a single RC corner. Every SPEF is
therefore the one extraction that the flow's final report made of the routed database with
those rules, and the three files of a level are identical. Only the cell libraries set the
corners apart.

Each mode's constraints are written from the routed database with ``write_sdc``, after the
parasitics, so that the port delays name the register nearest the mean clock arrival of the
routed tree at SS, as sign-off reads them. The sources, with the reason for every exception, are
``flow/constraints/NAME.sdc``.

The scan chain files are traced in the routed database from each ``scan_out`` back to its
``scan_in``, through buffers and inverters, so they follow the wiring as routed. The slice's
chains 0 to 73 pass through the partitions and list their flops as ``u_bank0/...``, from the
partitions' own files. The test team's description of the chains and the memory test is in
`Memory test and scan <test.rst>`_.

On the databases of the make signoff run at b6c443a the whole target took 2 minutes 58 seconds
with ``HANDOFF_LAYOUTS=`` and three threads, beside other runs, and wrote 784 MB. A second call
only checks the ring pins and writes the manifest again, in 5 seconds.

Ring pin table
--------------

.. ring pin table start

The table below is generated by ``scripts/ring_pins.py`` from ``build/handoff/llc_slice/llc_slice.lef``
(``make ring-pin-table``). Heights are those of each pin's centre below the die's top edge.

=====================  =====  ===========  ======================  =====  ===========
West pin               Layer  Height (um)  East pin                Layer  Height (um)
=====================  =====  ===========  ======================  =====  ===========
``ring_in_data[0]``    M4     1.020        ``ring_out_data[0]``    M4     1.020
``ring_in_data[1]``    M4     1.116        ``ring_out_data[1]``    M4     1.116
``ring_in_data[2]``    M4     1.212        ``ring_out_data[2]``    M4     1.212
``ring_in_data[3]``    M4     1.308        ``ring_out_data[3]``    M4     1.308
``ring_in_data[4]``    M4     1.404        ``ring_out_data[4]``    M4     1.404
``ring_in_data[5]``    M4     1.500        ``ring_out_data[5]``    M4     1.500
``ring_in_data[6]``    M4     1.596        ``ring_out_data[6]``    M4     1.596
``ring_in_data[7]``    M4     1.692        ``ring_out_data[7]``    M4     1.692
``ring_in_data[8]``    M4     1.788        ``ring_out_data[8]``    M4     1.788
``ring_in_data[9]``    M4     1.884        ``ring_out_data[9]``    M4     1.884
``ring_in_data[10]``   M4     1.980        ``ring_out_data[10]``   M4     1.980
``ring_in_data[11]``   M4     2.076        ``ring_out_data[11]``   M4     2.076
``ring_in_data[12]``   M4     2.172        ``ring_out_data[12]``   M4     2.172
``ring_in_data[13]``   M4     2.268        ``ring_out_data[13]``   M4     2.268
``ring_in_data[14]``   M4     2.364        ``ring_out_data[14]``   M4     2.364
``ring_in_data[15]``   M4     2.460        ``ring_out_data[15]``   M4     2.460
``ring_in_data[16]``   M4     2.556        ``ring_out_data[16]``   M4     2.556
``ring_in_data[17]``   M4     2.652        ``ring_out_data[17]``   M4     2.652
``ring_in_data[18]``   M4     2.748        ``ring_out_data[18]``   M4     2.748
``ring_in_data[19]``   M4     2.844        ``ring_out_data[19]``   M4     2.844
``ring_in_data[20]``   M4     2.940        ``ring_out_data[20]``   M4     2.940
``ring_in_data[21]``   M4     3.036        ``ring_out_data[21]``   M4     3.036
``ring_in_data[22]``   M4     3.132        ``ring_out_data[22]``   M4     3.132
``ring_in_data[23]``   M4     3.228        ``ring_out_data[23]``   M4     3.228
``ring_in_data[24]``   M4     3.324        ``ring_out_data[24]``   M4     3.324
``ring_in_data[25]``   M4     3.420        ``ring_out_data[25]``   M4     3.420
``ring_in_data[26]``   M4     3.516        ``ring_out_data[26]``   M4     3.516
``ring_in_data[27]``   M4     3.612        ``ring_out_data[27]``   M4     3.612
``ring_in_data[28]``   M4     3.708        ``ring_out_data[28]``   M4     3.708
``ring_in_data[29]``   M4     3.804        ``ring_out_data[29]``   M4     3.804
``ring_in_data[30]``   M4     3.900        ``ring_out_data[30]``   M4     3.900
``ring_in_data[31]``   M4     3.996        ``ring_out_data[31]``   M4     3.996
``ring_in_data[32]``   M4     4.092        ``ring_out_data[32]``   M4     4.092
``ring_in_data[33]``   M4     4.188        ``ring_out_data[33]``   M4     4.188
``ring_in_data[34]``   M4     4.284        ``ring_out_data[34]``   M4     4.284
``ring_in_data[35]``   M4     4.380        ``ring_out_data[35]``   M4     4.380
``ring_in_data[36]``   M4     4.476        ``ring_out_data[36]``   M4     4.476
``ring_in_data[37]``   M4     4.572        ``ring_out_data[37]``   M4     4.572
``ring_in_data[38]``   M4     4.668        ``ring_out_data[38]``   M4     4.668
``ring_in_data[39]``   M4     4.764        ``ring_out_data[39]``   M4     4.764
``ring_in_data[40]``   M4     4.860        ``ring_out_data[40]``   M4     4.860
``ring_in_data[41]``   M4     4.956        ``ring_out_data[41]``   M4     4.956
``ring_in_data[42]``   M4     5.052        ``ring_out_data[42]``   M4     5.052
``ring_in_data[43]``   M4     5.148        ``ring_out_data[43]``   M4     5.148
``ring_in_data[44]``   M4     5.244        ``ring_out_data[44]``   M4     5.244
``ring_in_data[45]``   M4     5.340        ``ring_out_data[45]``   M4     5.340
``ring_in_data[46]``   M4     5.436        ``ring_out_data[46]``   M4     5.436
``ring_in_data[47]``   M4     5.532        ``ring_out_data[47]``   M4     5.532
``ring_in_data[48]``   M4     5.628        ``ring_out_data[48]``   M4     5.628
``ring_in_data[49]``   M4     5.724        ``ring_out_data[49]``   M4     5.724
``ring_in_data[50]``   M4     5.820        ``ring_out_data[50]``   M4     5.820
``ring_in_data[51]``   M4     5.916        ``ring_out_data[51]``   M4     5.916
``ring_in_data[52]``   M4     6.012        ``ring_out_data[52]``   M4     6.012
``ring_in_data[53]``   M4     6.108        ``ring_out_data[53]``   M4     6.108
``ring_in_data[54]``   M4     6.204        ``ring_out_data[54]``   M4     6.204
``ring_in_data[55]``   M4     6.300        ``ring_out_data[55]``   M4     6.300
``ring_in_data[56]``   M4     6.396        ``ring_out_data[56]``   M4     6.396
``ring_in_data[57]``   M4     6.492        ``ring_out_data[57]``   M4     6.492
``ring_in_data[58]``   M4     6.588        ``ring_out_data[58]``   M4     6.588
``ring_in_data[59]``   M4     6.684        ``ring_out_data[59]``   M4     6.684
``ring_in_data[60]``   M4     6.780        ``ring_out_data[60]``   M4     6.780
``ring_in_data[61]``   M4     6.876        ``ring_out_data[61]``   M4     6.876
``ring_in_data[62]``   M4     6.972        ``ring_out_data[62]``   M4     6.972
``ring_in_data[63]``   M4     7.068        ``ring_out_data[63]``   M4     7.068
``ring_in_data[64]``   M4     7.164        ``ring_out_data[64]``   M4     7.164
``ring_in_data[65]``   M4     7.260        ``ring_out_data[65]``   M4     7.260
``ring_in_data[66]``   M4     7.356        ``ring_out_data[66]``   M4     7.356
``ring_in_data[67]``   M4     7.452        ``ring_out_data[67]``   M4     7.452
``ring_in_data[68]``   M4     7.548        ``ring_out_data[68]``   M4     7.548
``ring_in_data[69]``   M4     7.644        ``ring_out_data[69]``   M4     7.644
``ring_in_data[70]``   M4     7.740        ``ring_out_data[70]``   M4     7.740
``ring_in_data[71]``   M4     7.836        ``ring_out_data[71]``   M4     7.836
``ring_in_data[72]``   M4     7.932        ``ring_out_data[72]``   M4     7.932
``ring_in_data[73]``   M4     8.028        ``ring_out_data[73]``   M4     8.028
``ring_in_data[74]``   M4     8.124        ``ring_out_data[74]``   M4     8.124
``ring_in_data[75]``   M4     8.220        ``ring_out_data[75]``   M4     8.220
``ring_in_data[76]``   M4     8.316        ``ring_out_data[76]``   M4     8.316
``ring_in_data[77]``   M4     8.412        ``ring_out_data[77]``   M4     8.412
``ring_in_data[78]``   M4     8.508        ``ring_out_data[78]``   M4     8.508
``ring_in_data[79]``   M4     8.604        ``ring_out_data[79]``   M4     8.604
``ring_in_data[80]``   M4     8.700        ``ring_out_data[80]``   M4     8.700
``ring_in_data[81]``   M4     8.796        ``ring_out_data[81]``   M4     8.796
``ring_in_data[82]``   M4     8.892        ``ring_out_data[82]``   M4     8.892
``ring_in_data[83]``   M4     8.988        ``ring_out_data[83]``   M4     8.988
``ring_in_data[84]``   M4     9.084        ``ring_out_data[84]``   M4     9.084
``ring_in_data[85]``   M4     9.180        ``ring_out_data[85]``   M4     9.180
``ring_in_data[86]``   M4     9.276        ``ring_out_data[86]``   M4     9.276
``ring_in_data[87]``   M4     9.372        ``ring_out_data[87]``   M4     9.372
``ring_in_data[88]``   M4     9.468        ``ring_out_data[88]``   M4     9.468
``ring_in_data[89]``   M4     9.564        ``ring_out_data[89]``   M4     9.564
``ring_in_data[90]``   M4     9.660        ``ring_out_data[90]``   M4     9.660
``ring_in_data[91]``   M4     9.756        ``ring_out_data[91]``   M4     9.756
``ring_in_data[92]``   M4     9.852        ``ring_out_data[92]``   M4     9.852
``ring_in_data[93]``   M4     9.948        ``ring_out_data[93]``   M4     9.948
``ring_in_data[94]``   M4     10.044       ``ring_out_data[94]``   M4     10.044
``ring_in_data[95]``   M4     10.140       ``ring_out_data[95]``   M4     10.140
``ring_in_data[96]``   M4     10.236       ``ring_out_data[96]``   M4     10.236
``ring_in_data[97]``   M4     10.332       ``ring_out_data[97]``   M4     10.332
``ring_in_data[98]``   M4     10.428       ``ring_out_data[98]``   M4     10.428
``ring_in_data[99]``   M4     10.524       ``ring_out_data[99]``   M4     10.524
``ring_in_data[100]``  M4     10.620       ``ring_out_data[100]``  M4     10.620
``ring_in_data[101]``  M4     10.716       ``ring_out_data[101]``  M4     10.716
``ring_in_data[102]``  M4     10.812       ``ring_out_data[102]``  M4     10.812
``ring_in_data[103]``  M4     10.908       ``ring_out_data[103]``  M4     10.908
``ring_in_data[104]``  M4     11.004       ``ring_out_data[104]``  M4     11.004
``ring_in_data[105]``  M4     11.100       ``ring_out_data[105]``  M4     11.100
``ring_in_data[106]``  M4     11.196       ``ring_out_data[106]``  M4     11.196
``ring_in_data[107]``  M4     11.292       ``ring_out_data[107]``  M4     11.292
``ring_in_data[108]``  M4     11.388       ``ring_out_data[108]``  M4     11.388
``ring_in_data[109]``  M4     11.484       ``ring_out_data[109]``  M4     11.484
``ring_in_data[110]``  M4     11.580       ``ring_out_data[110]``  M4     11.580
``ring_in_data[111]``  M4     11.676       ``ring_out_data[111]``  M4     11.676
``ring_in_data[112]``  M4     11.772       ``ring_out_data[112]``  M4     11.772
``ring_in_data[113]``  M4     11.868       ``ring_out_data[113]``  M4     11.868
``ring_in_data[114]``  M4     11.964       ``ring_out_data[114]``  M4     11.964
``ring_in_data[115]``  M4     12.060       ``ring_out_data[115]``  M4     12.060
``ring_in_data[116]``  M4     12.156       ``ring_out_data[116]``  M4     12.156
``ring_in_data[117]``  M4     12.252       ``ring_out_data[117]``  M4     12.252
``ring_in_data[118]``  M4     12.348       ``ring_out_data[118]``  M4     12.348
``ring_in_data[119]``  M4     12.444       ``ring_out_data[119]``  M4     12.444
``ring_in_data[120]``  M4     12.540       ``ring_out_data[120]``  M4     12.540
``ring_in_data[121]``  M4     12.636       ``ring_out_data[121]``  M4     12.636
``ring_in_data[122]``  M4     12.732       ``ring_out_data[122]``  M4     12.732
``ring_in_data[123]``  M4     12.828       ``ring_out_data[123]``  M4     12.828
``ring_in_data[124]``  M4     12.924       ``ring_out_data[124]``  M4     12.924
``ring_in_data[125]``  M4     13.020       ``ring_out_data[125]``  M4     13.020
``ring_in_data[126]``  M4     13.116       ``ring_out_data[126]``  M4     13.116
``ring_in_data[127]``  M4     13.212       ``ring_out_data[127]``  M4     13.212
``ring_in_data[128]``  M4     13.308       ``ring_out_data[128]``  M4     13.308
``ring_in_data[129]``  M4     13.404       ``ring_out_data[129]``  M4     13.404
``ring_in_data[130]``  M4     13.500       ``ring_out_data[130]``  M4     13.500
``ring_in_data[131]``  M4     13.596       ``ring_out_data[131]``  M4     13.596
``ring_in_data[132]``  M4     13.692       ``ring_out_data[132]``  M4     13.692
``ring_in_data[133]``  M4     13.788       ``ring_out_data[133]``  M4     13.788
``ring_in_data[134]``  M4     13.884       ``ring_out_data[134]``  M4     13.884
``ring_in_data[135]``  M4     13.980       ``ring_out_data[135]``  M4     13.980
``ring_in_data[136]``  M4     14.076       ``ring_out_data[136]``  M4     14.076
``ring_in_data[137]``  M4     14.172       ``ring_out_data[137]``  M4     14.172
``ring_in_data[138]``  M4     14.268       ``ring_out_data[138]``  M4     14.268
``ring_in_data[139]``  M4     14.364       ``ring_out_data[139]``  M4     14.364
``ring_in_data[140]``  M4     14.460       ``ring_out_data[140]``  M4     14.460
``ring_in_data[141]``  M4     14.556       ``ring_out_data[141]``  M4     14.556
``ring_in_data[142]``  M4     14.652       ``ring_out_data[142]``  M4     14.652
``ring_in_data[143]``  M4     14.748       ``ring_out_data[143]``  M4     14.748
``ring_in_data[144]``  M4     14.844       ``ring_out_data[144]``  M4     14.844
``ring_in_data[145]``  M4     14.940       ``ring_out_data[145]``  M4     14.940
``ring_in_data[146]``  M4     15.036       ``ring_out_data[146]``  M4     15.036
``ring_in_data[147]``  M4     15.132       ``ring_out_data[147]``  M4     15.132
``ring_in_data[148]``  M4     15.228       ``ring_out_data[148]``  M4     15.228
``ring_in_data[149]``  M4     15.324       ``ring_out_data[149]``  M4     15.324
``ring_in_data[150]``  M4     15.420       ``ring_out_data[150]``  M4     15.420
``ring_in_data[151]``  M4     15.516       ``ring_out_data[151]``  M4     15.516
``ring_in_data[152]``  M4     15.612       ``ring_out_data[152]``  M4     15.612
``ring_in_data[153]``  M4     15.708       ``ring_out_data[153]``  M4     15.708
``ring_in_data[154]``  M4     15.804       ``ring_out_data[154]``  M4     15.804
``ring_in_data[155]``  M4     15.900       ``ring_out_data[155]``  M4     15.900
``ring_in_data[156]``  M4     15.996       ``ring_out_data[156]``  M4     15.996
``ring_in_data[157]``  M4     16.092       ``ring_out_data[157]``  M4     16.092
``ring_in_data[158]``  M4     16.188       ``ring_out_data[158]``  M4     16.188
``ring_in_data[159]``  M4     16.284       ``ring_out_data[159]``  M4     16.284
``ring_in_data[160]``  M4     16.380       ``ring_out_data[160]``  M4     16.380
``ring_in_data[161]``  M4     16.476       ``ring_out_data[161]``  M4     16.476
``ring_in_data[162]``  M4     16.572       ``ring_out_data[162]``  M4     16.572
``ring_in_data[163]``  M4     16.668       ``ring_out_data[163]``  M4     16.668
``ring_in_data[164]``  M4     16.764       ``ring_out_data[164]``  M4     16.764
``ring_in_data[165]``  M4     16.860       ``ring_out_data[165]``  M4     16.860
``ring_in_data[166]``  M4     16.956       ``ring_out_data[166]``  M4     16.956
``ring_in_data[167]``  M4     17.052       ``ring_out_data[167]``  M4     17.052
``ring_in_data[168]``  M4     17.148       ``ring_out_data[168]``  M4     17.148
``ring_in_data[169]``  M4     17.244       ``ring_out_data[169]``  M4     17.244
``ring_in_data[170]``  M4     17.340       ``ring_out_data[170]``  M4     17.340
``ring_in_data[171]``  M4     17.436       ``ring_out_data[171]``  M4     17.436
``ring_in_data[172]``  M4     17.532       ``ring_out_data[172]``  M4     17.532
``ring_in_data[173]``  M4     17.628       ``ring_out_data[173]``  M4     17.628
``ring_in_data[174]``  M4     17.724       ``ring_out_data[174]``  M4     17.724
``ring_in_data[175]``  M4     17.820       ``ring_out_data[175]``  M4     17.820
``ring_in_data[176]``  M4     17.916       ``ring_out_data[176]``  M4     17.916
``ring_in_data[177]``  M4     18.012       ``ring_out_data[177]``  M4     18.012
``ring_in_data[178]``  M4     18.108       ``ring_out_data[178]``  M4     18.108
``ring_in_data[179]``  M4     18.204       ``ring_out_data[179]``  M4     18.204
``ring_in_data[180]``  M4     18.300       ``ring_out_data[180]``  M4     18.300
``ring_in_data[181]``  M4     18.396       ``ring_out_data[181]``  M4     18.396
``ring_in_data[182]``  M4     18.492       ``ring_out_data[182]``  M4     18.492
``ring_in_data[183]``  M4     18.588       ``ring_out_data[183]``  M4     18.588
``ring_in_data[184]``  M4     18.684       ``ring_out_data[184]``  M4     18.684
``ring_in_data[185]``  M4     18.780       ``ring_out_data[185]``  M4     18.780
``ring_in_data[186]``  M4     18.876       ``ring_out_data[186]``  M4     18.876
``ring_in_data[187]``  M4     18.972       ``ring_out_data[187]``  M4     18.972
``ring_in_data[188]``  M4     19.068       ``ring_out_data[188]``  M4     19.068
``ring_in_data[189]``  M4     19.164       ``ring_out_data[189]``  M4     19.164
``ring_in_data[190]``  M4     19.260       ``ring_out_data[190]``  M4     19.260
``ring_in_data[191]``  M4     19.356       ``ring_out_data[191]``  M4     19.356
``ring_in_data[192]``  M4     19.452       ``ring_out_data[192]``  M4     19.452
``ring_in_data[193]``  M4     19.548       ``ring_out_data[193]``  M4     19.548
``ring_in_data[194]``  M4     19.644       ``ring_out_data[194]``  M4     19.644
``ring_in_data[195]``  M4     19.740       ``ring_out_data[195]``  M4     19.740
``ring_in_data[196]``  M4     19.836       ``ring_out_data[196]``  M4     19.836
``ring_in_data[197]``  M4     19.932       ``ring_out_data[197]``  M4     19.932
``ring_in_data[198]``  M4     20.028       ``ring_out_data[198]``  M4     20.028
``ring_in_data[199]``  M4     20.124       ``ring_out_data[199]``  M4     20.124
``ring_in_data[200]``  M4     20.220       ``ring_out_data[200]``  M4     20.220
``ring_in_data[201]``  M4     20.316       ``ring_out_data[201]``  M4     20.316
``ring_in_data[202]``  M4     20.412       ``ring_out_data[202]``  M4     20.412
``ring_in_data[203]``  M4     20.508       ``ring_out_data[203]``  M4     20.508
``ring_in_data[204]``  M4     20.604       ``ring_out_data[204]``  M4     20.604
``ring_in_data[205]``  M4     20.700       ``ring_out_data[205]``  M4     20.700
``ring_in_data[206]``  M4     20.796       ``ring_out_data[206]``  M4     20.796
``ring_in_data[207]``  M4     20.892       ``ring_out_data[207]``  M4     20.892
``ring_in_data[208]``  M4     20.988       ``ring_out_data[208]``  M4     20.988
``ring_in_data[209]``  M4     21.084       ``ring_out_data[209]``  M4     21.084
``ring_in_data[210]``  M4     21.180       ``ring_out_data[210]``  M4     21.180
``ring_in_data[211]``  M4     21.276       ``ring_out_data[211]``  M4     21.276
``ring_in_data[212]``  M4     21.372       ``ring_out_data[212]``  M4     21.372
``ring_in_data[213]``  M4     21.468       ``ring_out_data[213]``  M4     21.468
``ring_in_data[214]``  M4     21.564       ``ring_out_data[214]``  M4     21.564
``ring_in_data[215]``  M4     21.660       ``ring_out_data[215]``  M4     21.660
``ring_in_data[216]``  M4     21.756       ``ring_out_data[216]``  M4     21.756
``ring_in_data[217]``  M4     21.852       ``ring_out_data[217]``  M4     21.852
``ring_in_data[218]``  M4     21.948       ``ring_out_data[218]``  M4     21.948
``ring_in_data[219]``  M4     22.044       ``ring_out_data[219]``  M4     22.044
``ring_in_data[220]``  M4     22.140       ``ring_out_data[220]``  M4     22.140
``ring_in_data[221]``  M4     22.236       ``ring_out_data[221]``  M4     22.236
``ring_in_data[222]``  M4     22.332       ``ring_out_data[222]``  M4     22.332
``ring_in_data[223]``  M4     22.428       ``ring_out_data[223]``  M4     22.428
``ring_in_data[224]``  M4     22.524       ``ring_out_data[224]``  M4     22.524
``ring_in_data[225]``  M4     22.620       ``ring_out_data[225]``  M4     22.620
``ring_in_data[226]``  M4     22.716       ``ring_out_data[226]``  M4     22.716
``ring_in_data[227]``  M4     22.812       ``ring_out_data[227]``  M4     22.812
``ring_in_data[228]``  M4     22.908       ``ring_out_data[228]``  M4     22.908
``ring_in_data[229]``  M4     23.004       ``ring_out_data[229]``  M4     23.004
``ring_in_data[230]``  M4     23.100       ``ring_out_data[230]``  M4     23.100
``ring_in_data[231]``  M4     23.196       ``ring_out_data[231]``  M4     23.196
``ring_in_data[232]``  M4     23.292       ``ring_out_data[232]``  M4     23.292
``ring_in_data[233]``  M4     23.388       ``ring_out_data[233]``  M4     23.388
``ring_in_data[234]``  M4     23.484       ``ring_out_data[234]``  M4     23.484
``ring_in_data[235]``  M4     23.580       ``ring_out_data[235]``  M4     23.580
``ring_in_data[236]``  M4     23.676       ``ring_out_data[236]``  M4     23.676
``ring_in_data[237]``  M4     23.772       ``ring_out_data[237]``  M4     23.772
``ring_in_data[238]``  M4     23.868       ``ring_out_data[238]``  M4     23.868
``ring_in_data[239]``  M4     23.964       ``ring_out_data[239]``  M4     23.964
``ring_in_data[240]``  M4     24.060       ``ring_out_data[240]``  M4     24.060
``ring_in_data[241]``  M4     24.156       ``ring_out_data[241]``  M4     24.156
``ring_in_data[242]``  M4     24.252       ``ring_out_data[242]``  M4     24.252
``ring_in_data[243]``  M4     24.348       ``ring_out_data[243]``  M4     24.348
``ring_in_data[244]``  M4     24.444       ``ring_out_data[244]``  M4     24.444
``ring_in_data[245]``  M4     24.540       ``ring_out_data[245]``  M4     24.540
``ring_in_data[246]``  M4     24.636       ``ring_out_data[246]``  M4     24.636
``ring_in_data[247]``  M4     24.732       ``ring_out_data[247]``  M4     24.732
``ring_in_data[248]``  M4     24.828       ``ring_out_data[248]``  M4     24.828
``ring_in_data[249]``  M4     24.924       ``ring_out_data[249]``  M4     24.924
``ring_in_data[250]``  M4     25.020       ``ring_out_data[250]``  M4     25.020
``ring_in_data[251]``  M4     25.116       ``ring_out_data[251]``  M4     25.116
``ring_in_data[252]``  M4     25.212       ``ring_out_data[252]``  M4     25.212
``ring_in_data[253]``  M4     25.308       ``ring_out_data[253]``  M4     25.308
``ring_in_data[254]``  M4     25.404       ``ring_out_data[254]``  M4     25.404
``ring_in_data[255]``  M4     25.500       ``ring_out_data[255]``  M4     25.500
``ring_in_data[256]``  M4     25.596       ``ring_out_data[256]``  M4     25.596
``ring_in_data[257]``  M4     25.692       ``ring_out_data[257]``  M4     25.692
``ring_in_data[258]``  M4     25.788       ``ring_out_data[258]``  M4     25.788
``ring_in_data[259]``  M4     25.884       ``ring_out_data[259]``  M4     25.884
``ring_in_data[260]``  M4     25.980       ``ring_out_data[260]``  M4     25.980
``ring_in_data[261]``  M4     26.076       ``ring_out_data[261]``  M4     26.076
``ring_in_data[262]``  M4     26.172       ``ring_out_data[262]``  M4     26.172
``ring_in_data[263]``  M4     26.268       ``ring_out_data[263]``  M4     26.268
``ring_in_data[264]``  M4     26.364       ``ring_out_data[264]``  M4     26.364
``ring_in_data[265]``  M4     26.460       ``ring_out_data[265]``  M4     26.460
``ring_in_data[266]``  M4     26.556       ``ring_out_data[266]``  M4     26.556
``ring_in_data[267]``  M4     26.652       ``ring_out_data[267]``  M4     26.652
``ring_in_data[268]``  M4     26.748       ``ring_out_data[268]``  M4     26.748
``ring_in_data[269]``  M4     26.844       ``ring_out_data[269]``  M4     26.844
``ring_in_data[270]``  M4     26.940       ``ring_out_data[270]``  M4     26.940
``ring_in_data[271]``  M4     27.036       ``ring_out_data[271]``  M4     27.036
``ring_in_data[272]``  M4     27.132       ``ring_out_data[272]``  M4     27.132
``ring_in_data[273]``  M4     27.228       ``ring_out_data[273]``  M4     27.228
``ring_in_data[274]``  M4     27.324       ``ring_out_data[274]``  M4     27.324
``ring_in_data[275]``  M4     27.420       ``ring_out_data[275]``  M4     27.420
``ring_in_data[276]``  M4     27.516       ``ring_out_data[276]``  M4     27.516
``ring_in_data[277]``  M4     27.612       ``ring_out_data[277]``  M4     27.612
``ring_in_data[278]``  M4     27.708       ``ring_out_data[278]``  M4     27.708
``ring_in_data[279]``  M4     27.804       ``ring_out_data[279]``  M4     27.804
``ring_in_data[280]``  M4     27.900       ``ring_out_data[280]``  M4     27.900
``ring_in_data[281]``  M4     27.996       ``ring_out_data[281]``  M4     27.996
``ring_in_data[282]``  M4     28.092       ``ring_out_data[282]``  M4     28.092
``ring_in_data[283]``  M4     28.188       ``ring_out_data[283]``  M4     28.188
``ring_in_data[284]``  M4     28.284       ``ring_out_data[284]``  M4     28.284
``ring_in_data[285]``  M4     28.380       ``ring_out_data[285]``  M4     28.380
``ring_in_data[286]``  M4     28.476       ``ring_out_data[286]``  M4     28.476
``ring_in_data[287]``  M4     28.572       ``ring_out_data[287]``  M4     28.572
=====================  =====  ===========  ======================  =====  ===========

.. ring pin table end
