Memory test and scan
====================

The slice carries two test features. A memory BIST at the top tests all 77 SRAM macros with
March C- at the core clock of 0.9 GHz, and the register port reads one pass or fail bit for each
macro. All flops of the design but four, 22,464 in all, sit on 90 scan chains that shift at
100 MHz between the top's ``scan_in`` and ``scan_out`` ports. This page gives the test team
what it needs to run both, and says what has been checked on the routed netlists.

Memory BIST
-----------

The BIST controller (``llc_bist_ctrl``) sits in the top's north band. It drives one bus to the
four banks and to control: ``bist_run``, ``bist_session`` (3), ``bist_we``, ``bist_re``,
``bist_addr`` (8), ``bist_wbit``, ``bist_check``, ``bist_expect`` and ``bist_clear``. Each
partition registers the bus at its edge and again in its collars (``llc_bank_bist`` and
``llc_ctrl_bist``), which drive the macros through the test multiplexers that ``mbist_en``
selects. A collar compares every row that it reads, one cycle after the read, and keeps a sticky
fail bit for each of its macros. The controller registers the 77 fail bits once more, and the
register block reads them from there.

Every operation writes or reads a whole row. The backgrounds are solid, so a row is written as
all zeros or all ones and a read fails when any bit of the row differs. Faults that couple bits
of the same row are therefore not targeted.

March elements
~~~~~~~~~~~~~~

The test is March C- (10N), one operation per cycle:

=======  ===========  ==========  ==============
Element  Address      Operations  Cycles per row
=======  ===========  ==========  ==============
M0       ascending    w0          1
M1       ascending    r0, w1      2
M2       ascending    r1, w0      2
M3       descending   r0, w1      2
M4       descending   r1, w0      2
M5       ascending    r0          1
=======  ===========  ==========  ==============

Sessions
~~~~~~~~

The run takes five sessions. Each one runs the six elements over its rows, then waits 10 cycles
for the bus pipeline to drain, so that a fail bit is final before the next session starts. The
sessions go by macro position across the banks, so that no bank draws more than in functional
traffic:

=======  ================================================  ======  ====  ======================
Session  Macros                                            Active  Rows  Cycles
=======  ================================================  ======  ====  ======================
0 to 3   data macros 4s to 4s+3 of every bank              16      256   2,560 and 10 to drain
4        both tag macros of every bank, the predictor      13      64    640 and 10 to drain
         counter macro and the four history macros
=======  ================================================  ======  ====  ======================

The history macros have 32 rows and idle during the upper half of session 4. With one cycle to
clear the fail bits at the start, a run takes 4 x 2,570 + 650 + 1 = 10,931 cycles (12.1 us at
0.9 GHz), against the specification's limit of 20,000 (section Test integration). At most 16
macros are active at once, against its limit of 20.

Registers
~~~~~~~~~

The register port is a four-phase handshake on ``cfg_clk`` (100 MHz), asynchronous to ``clk``.
The master raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and holds them
until ``cfg_ack`` rises, then drops ``cfg_req`` and waits for ``cfg_ack`` to fall. Read data is
valid on ``cfg_rdata`` while ``cfg_ack`` is high and holds until the next acknowledge, or until a
register reset at the edge that would raise ``cfg_ack`` loads that access's read data (Slice
interface, section Register reset and the register port across a core reset). The
registers are 32 bits wide at byte addresses, and each access is done once in the ``clk``
domain.

=======  ============  ======  ==================================================
Address  Name          Access  Contents
=======  ============  ======  ==================================================
0x00     ID            RO      ``0x4C4C4301``
0x04     STATUS        RO      state bits, below
0x08     CONTROL       WO      [0] mbist_start (taken only with ``mbist_en``
                               high), [1] err_clear
0x0C     MBIST_CYCLES  RO      [15:0] cycles of the last BIST run
0x10     MBIST_FAIL0   RO      fail bits 31 to 0
0x14     MBIST_FAIL1   RO      fail bits 63 to 32
0x18     MBIST_FAIL2   RO      fail bits 76 to 64 in [12:0], zeros above
0x1C     PRED_DROPS    RO      predictor events dropped, [15:0]
=======  ============  ======  ==================================================

====  ============  ========================================================
Bit   Name          Meaning
====  ============  ========================================================
0     ready         the sweep after the last core reset has ended
1     mbist_busy    a BIST run is in progress
2     mbist_done    the last BIST run has finished; cleared when a run starts
                    and by a core reset
3     mbist_fail    at least one of the 77 fail bits is set
4     err_parity    a query response had bad parity (sticky)
5     err_timeout   a tracker entry was older than 4,096 cycles (sticky)
6     err_protocol  a request broke the port protocol (sticky)
====  ============  ========================================================

Running the test
~~~~~~~~~~~~~~~~

``mbist_en`` is a static port and may change only while ``rst_n`` is low. A run goes as
follows:

1. Hold ``rst_n`` low, keep ``scan_en`` low and raise ``mbist_en``. Release ``cfg_rst_n`` if it
   is asserted.
2. Release ``rst_n``. The request, write data and query ports must stay idle in this mode.
3. Read ``STATUS`` until ``ready`` is set. Reading ``ID`` (``0x4C4C4301``) first is a quick
   check of the register path.
4. Write ``CONTROL`` with ``0x1``. ``STATUS.mbist_busy`` rises and the fail bits clear.
5. Read ``STATUS`` until ``mbist_done`` is set. ``mbist_busy`` has then fallen, and every fail
   bit is final.
6. Read ``MBIST_CYCLES`` (10,931) and ``MBIST_FAIL0`` to ``MBIST_FAIL2``. A macro passes when
   its bit is 0. ``STATUS.mbist_fail`` is the OR of all 77 bits.
7. To return to functional use, hold ``rst_n`` low, drop ``mbist_en`` and release ``rst_n``.
   The sweep that follows clears the tags and tables that the test left behind.

The fail bits can also be read while the test runs. A fault shows during its own macro's
session, so the time at which a bit rises tells the session.

Result bits
~~~~~~~~~~~

The slice interface (section Memory test) numbers the fail bits by macro: data macro m (0 to 15) of bank b is bit
18b + m, tag macro t (0 for ways 0 to 7, 1 for ways 8 to 15) is bit 18b + 16 + t, the predictor
counter macro is bit 72 and history macro r is bit 73 + r. For example, a fault in data macro 5
of ``u_bank2`` sets bit 41, which is bit 9 of ``MBIST_FAIL1``.

The table below is generated by ``make test-tables`` (``scripts/bist_scan_tables.py``) from the
routed netlists, and ``make check-test-tables`` fails when it no longer matches them. For each
bit of the controller's result register, the script follows the fan-in at the top to the
partition pin that feeds it, then inside the partition to the collar's fail flop and from that
flop's data input to the one macro whose read data it compares. Every bit reaches exactly one
macro, and the numbering agrees with the interface's.

.. begin generated results

===  ================  =========================================  =================
Bit  Register          Macro instance                             Macro
===  ================  =========================================  =================
0    MBIST_FAIL0 [0]   u_bank0.u_data.g_macro[0].u_sram.u_macro   fakeram_256x128
1    MBIST_FAIL0 [1]   u_bank0.u_data.g_macro[1].u_sram.u_macro   fakeram_256x128
2    MBIST_FAIL0 [2]   u_bank0.u_data.g_macro[2].u_sram.u_macro   fakeram_256x128
3    MBIST_FAIL0 [3]   u_bank0.u_data.g_macro[3].u_sram.u_macro   fakeram_256x128
4    MBIST_FAIL0 [4]   u_bank0.u_data.g_macro[4].u_sram.u_macro   fakeram_256x128
5    MBIST_FAIL0 [5]   u_bank0.u_data.g_macro[5].u_sram.u_macro   fakeram_256x128
6    MBIST_FAIL0 [6]   u_bank0.u_data.g_macro[6].u_sram.u_macro   fakeram_256x128
7    MBIST_FAIL0 [7]   u_bank0.u_data.g_macro[7].u_sram.u_macro   fakeram_256x128
8    MBIST_FAIL0 [8]   u_bank0.u_data.g_macro[8].u_sram.u_macro   fakeram_256x128
9    MBIST_FAIL0 [9]   u_bank0.u_data.g_macro[9].u_sram.u_macro   fakeram_256x128
10   MBIST_FAIL0 [10]  u_bank0.u_data.g_macro[10].u_sram.u_macro  fakeram_256x128
11   MBIST_FAIL0 [11]  u_bank0.u_data.g_macro[11].u_sram.u_macro  fakeram_256x128
12   MBIST_FAIL0 [12]  u_bank0.u_data.g_macro[12].u_sram.u_macro  fakeram_256x128
13   MBIST_FAIL0 [13]  u_bank0.u_data.g_macro[13].u_sram.u_macro  fakeram_256x128
14   MBIST_FAIL0 [14]  u_bank0.u_data.g_macro[14].u_sram.u_macro  fakeram_256x128
15   MBIST_FAIL0 [15]  u_bank0.u_data.g_macro[15].u_sram.u_macro  fakeram_256x128
16   MBIST_FAIL0 [16]  u_bank0.u_pipe.g_tag[0].u_sram.u_macro     fakeram7_64x256
17   MBIST_FAIL0 [17]  u_bank0.u_pipe.g_tag[1].u_sram.u_macro     fakeram7_64x256
18   MBIST_FAIL0 [18]  u_bank1.u_data.g_macro[0].u_sram.u_macro   fakeram_256x128
19   MBIST_FAIL0 [19]  u_bank1.u_data.g_macro[1].u_sram.u_macro   fakeram_256x128
20   MBIST_FAIL0 [20]  u_bank1.u_data.g_macro[2].u_sram.u_macro   fakeram_256x128
21   MBIST_FAIL0 [21]  u_bank1.u_data.g_macro[3].u_sram.u_macro   fakeram_256x128
22   MBIST_FAIL0 [22]  u_bank1.u_data.g_macro[4].u_sram.u_macro   fakeram_256x128
23   MBIST_FAIL0 [23]  u_bank1.u_data.g_macro[5].u_sram.u_macro   fakeram_256x128
24   MBIST_FAIL0 [24]  u_bank1.u_data.g_macro[6].u_sram.u_macro   fakeram_256x128
25   MBIST_FAIL0 [25]  u_bank1.u_data.g_macro[7].u_sram.u_macro   fakeram_256x128
26   MBIST_FAIL0 [26]  u_bank1.u_data.g_macro[8].u_sram.u_macro   fakeram_256x128
27   MBIST_FAIL0 [27]  u_bank1.u_data.g_macro[9].u_sram.u_macro   fakeram_256x128
28   MBIST_FAIL0 [28]  u_bank1.u_data.g_macro[10].u_sram.u_macro  fakeram_256x128
29   MBIST_FAIL0 [29]  u_bank1.u_data.g_macro[11].u_sram.u_macro  fakeram_256x128
30   MBIST_FAIL0 [30]  u_bank1.u_data.g_macro[12].u_sram.u_macro  fakeram_256x128
31   MBIST_FAIL0 [31]  u_bank1.u_data.g_macro[13].u_sram.u_macro  fakeram_256x128
32   MBIST_FAIL1 [0]   u_bank1.u_data.g_macro[14].u_sram.u_macro  fakeram_256x128
33   MBIST_FAIL1 [1]   u_bank1.u_data.g_macro[15].u_sram.u_macro  fakeram_256x128
34   MBIST_FAIL1 [2]   u_bank1.u_pipe.g_tag[0].u_sram.u_macro     fakeram7_64x256
35   MBIST_FAIL1 [3]   u_bank1.u_pipe.g_tag[1].u_sram.u_macro     fakeram7_64x256
36   MBIST_FAIL1 [4]   u_bank2.u_data.g_macro[0].u_sram.u_macro   fakeram_256x128
37   MBIST_FAIL1 [5]   u_bank2.u_data.g_macro[1].u_sram.u_macro   fakeram_256x128
38   MBIST_FAIL1 [6]   u_bank2.u_data.g_macro[2].u_sram.u_macro   fakeram_256x128
39   MBIST_FAIL1 [7]   u_bank2.u_data.g_macro[3].u_sram.u_macro   fakeram_256x128
40   MBIST_FAIL1 [8]   u_bank2.u_data.g_macro[4].u_sram.u_macro   fakeram_256x128
41   MBIST_FAIL1 [9]   u_bank2.u_data.g_macro[5].u_sram.u_macro   fakeram_256x128
42   MBIST_FAIL1 [10]  u_bank2.u_data.g_macro[6].u_sram.u_macro   fakeram_256x128
43   MBIST_FAIL1 [11]  u_bank2.u_data.g_macro[7].u_sram.u_macro   fakeram_256x128
44   MBIST_FAIL1 [12]  u_bank2.u_data.g_macro[8].u_sram.u_macro   fakeram_256x128
45   MBIST_FAIL1 [13]  u_bank2.u_data.g_macro[9].u_sram.u_macro   fakeram_256x128
46   MBIST_FAIL1 [14]  u_bank2.u_data.g_macro[10].u_sram.u_macro  fakeram_256x128
47   MBIST_FAIL1 [15]  u_bank2.u_data.g_macro[11].u_sram.u_macro  fakeram_256x128
48   MBIST_FAIL1 [16]  u_bank2.u_data.g_macro[12].u_sram.u_macro  fakeram_256x128
49   MBIST_FAIL1 [17]  u_bank2.u_data.g_macro[13].u_sram.u_macro  fakeram_256x128
50   MBIST_FAIL1 [18]  u_bank2.u_data.g_macro[14].u_sram.u_macro  fakeram_256x128
51   MBIST_FAIL1 [19]  u_bank2.u_data.g_macro[15].u_sram.u_macro  fakeram_256x128
52   MBIST_FAIL1 [20]  u_bank2.u_pipe.g_tag[0].u_sram.u_macro     fakeram7_64x256
53   MBIST_FAIL1 [21]  u_bank2.u_pipe.g_tag[1].u_sram.u_macro     fakeram7_64x256
54   MBIST_FAIL1 [22]  u_bank3.u_data.g_macro[0].u_sram.u_macro   fakeram_256x128
55   MBIST_FAIL1 [23]  u_bank3.u_data.g_macro[1].u_sram.u_macro   fakeram_256x128
56   MBIST_FAIL1 [24]  u_bank3.u_data.g_macro[2].u_sram.u_macro   fakeram_256x128
57   MBIST_FAIL1 [25]  u_bank3.u_data.g_macro[3].u_sram.u_macro   fakeram_256x128
58   MBIST_FAIL1 [26]  u_bank3.u_data.g_macro[4].u_sram.u_macro   fakeram_256x128
59   MBIST_FAIL1 [27]  u_bank3.u_data.g_macro[5].u_sram.u_macro   fakeram_256x128
60   MBIST_FAIL1 [28]  u_bank3.u_data.g_macro[6].u_sram.u_macro   fakeram_256x128
61   MBIST_FAIL1 [29]  u_bank3.u_data.g_macro[7].u_sram.u_macro   fakeram_256x128
62   MBIST_FAIL1 [30]  u_bank3.u_data.g_macro[8].u_sram.u_macro   fakeram_256x128
63   MBIST_FAIL1 [31]  u_bank3.u_data.g_macro[9].u_sram.u_macro   fakeram_256x128
64   MBIST_FAIL2 [0]   u_bank3.u_data.g_macro[10].u_sram.u_macro  fakeram_256x128
65   MBIST_FAIL2 [1]   u_bank3.u_data.g_macro[11].u_sram.u_macro  fakeram_256x128
66   MBIST_FAIL2 [2]   u_bank3.u_data.g_macro[12].u_sram.u_macro  fakeram_256x128
67   MBIST_FAIL2 [3]   u_bank3.u_data.g_macro[13].u_sram.u_macro  fakeram_256x128
68   MBIST_FAIL2 [4]   u_bank3.u_data.g_macro[14].u_sram.u_macro  fakeram_256x128
69   MBIST_FAIL2 [5]   u_bank3.u_data.g_macro[15].u_sram.u_macro  fakeram_256x128
70   MBIST_FAIL2 [6]   u_bank3.u_pipe.g_tag[0].u_sram.u_macro     fakeram7_64x256
71   MBIST_FAIL2 [7]   u_bank3.u_pipe.g_tag[1].u_sram.u_macro     fakeram7_64x256
72   MBIST_FAIL2 [8]   u_ctrl.u_rf_lpt.u_macro                    fakeregfile_64x64
73   MBIST_FAIL2 [9]   u_ctrl.u_rf_rht0.u_macro                   fakeregfile_32x46
74   MBIST_FAIL2 [10]  u_ctrl.u_rf_rht1.u_macro                   fakeregfile_32x46
75   MBIST_FAIL2 [11]  u_ctrl.u_rf_rht2.u_macro                   fakeregfile_32x46
76   MBIST_FAIL2 [12]  u_ctrl.u_rf_rht3.u_macro                   fakeregfile_32x46
===  ================  =========================================  =================

.. end generated results

BIST on the routed netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command simulates the top with the partitions as RTL, so the project runs the
BIST on the final netlists itself. ``make check-bist-netlist`` takes the routed netlists of the
top, the banks and control (``build/NAME/final/final.v``) together, flat, with the kit's cell
models, the clock gate model and the macro models of the testbench. It repeats the bench's
``workload``, ``mbist`` and ``mbist_fault`` runs with the plusargs that the slice's design file
lists at the time of the run, and writes to ``BIST_NETLIST_OUT`` (by default
``build/bist_netlist``). The check fails when a run fails, times out or does not start, when the
bench's verdict is not ``BENCH PASS``, when a figure it should print is missing, when the fail
bits read through the register port are not those of the macros that hold the planted fault,
or when a result bit does not trace to the macro that the interface numbers.

The simulation has zero delay. It runs in four states from unknown flops and memories, with
the cells' timing blocks off. It therefore shows that the netlists test every macro, report
each fault in its own bit and in no other, and come out of reset into a known state. It does not
check any delay: setup and hold of the BIST bus into the macros and of the compares at 0.9 GHz,
the clock gates' and clock tree's timing, and the macros' access time are left to the mbist
mode's timing, which sign-off meets at SS, TT and FF and flat timing at SS and FF. The macro models are the
project's own, and a planted fault holds bit 0 of row 5 at 1. The BIST's reach for real SRAM
defects is that of March C- with solid backgrounds, not something that this run can show.

On the routed netlists of the make signoff run at b6c443a, with the bench of that commit and 4
threads, every run passed and the whole target took 32 s:

===========  =====================  ===================================================  ======
Run          Planted fault          Figures                                              Time
===========  =====================  ===================================================  ======
workload     none                   32.00 bytes a cycle, hit latency 9 cycles            12.3 s
mbist        none                   ``MBIST_CYCLES`` 10,931, no fail bit                 5.6 s
mbist_fault  ``g_macro[5].u_sram``  ``MBIST_CYCLES`` 10,931, fail bits 5, 23, 41 and 59  5.3 s
mbist_fault  ``u_macro``            ``MBIST_CYCLES`` 10,931, all 77 fail bits            5.1 s
===========  =====================  ===================================================  ======

``make check-bist-netlist-faults`` shows that the check fails on a bad netlist. It ties the
bank's ``bist_fail[6]`` output high in a copy of the routed bank, as a collar stuck at fail
would read, and runs the check on it (1 min 15 s with the run on the real netlists). The
check then fails on the structure (result bits 6, 24,
42 and 60 no longer trace to a macro) and on every BIST run. The ``mbist`` run reads fail bits
6, 24, 42 and 60 where none is expected, and the ``workload`` run finds ``mbist_fail`` set
outside a BIST run.

Scan
----

The 90 chains of the top's ports hold every flop of the design but the four flops of the two
reset synchronizers, which need an asynchronous reset that no scan flop of the library has. Each
chain stays within one partition and one clock domain and begins and ends at that partition's
own ports. Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` at the top. The banks hold chains
0 to 63 (bank b at 16b to 16b+15), control 64 to 73, and the top's own flops 74 to 87 on
``clk`` and 88 to 89 on ``cfg_clk``.

.. begin generated chain-summary

=========  =======  ======  =====  ========  =======  =======
Level      Clock    Chains  Flops  Shortest  Longest  Lockups
=========  =======  ======  =====  ========  =======  =======
llc_bank   clk      16      3731   232       234      0
llc_ctrl   clk      10      3072   307       308      0
llc_slice  cfg_clk  2       56     28        28       0
llc_slice  clk      14      4412   315       316      100
=========  =======  ======  =====  ========  =======  =======

.. end generated chain-summary

Every chain is within the specification's limit of 400 flops. The scan flop of the library
(``SDFHx1`` and its larger sizes) has only an inverted output, and nothing else inverts on the
chains, so a chain of odd length inverts: the bit that leaves ``scan_out[k]`` is the complement
of the bit shifted in at ``scan_in[k]`` as many cycles earlier as the chain has flops.

Placement decides which flops form a chain. Once the clock tree is built, and before the timing
repair that follows it, each chain is ordered again (``flow/common/scan_restitch.tcl``): its flops
are taken by the clock gate above them, then by the tree's leaf buffer, and each run of them by
place, starting from the chain's scan-in port. Two flops next to each other in a chain then share
as much of the tree as the chain allows, so a link has little skew and few hold buffers. Where a
chain still passes from one clock gate's branch to another's, a lockup latch (``DLLx1``, named
``scan_lockup_K_N``) stands between the two flops. It is clocked from the clock net of the flop
before it and is open while the clock is low, so it keeps that flop's new bit back until the
falling edge and the flop after it has half a period of hold on the link. A latch holds no bit
of its own, and a chain still shifts one bit a cycle per flop. Only the top's write buffer has
clock gates (its eight entries and its head), so the latches stand at the top alone. A chain's
head is not given a latch: the hold of a ``scan_in`` port is set against the early reference
clock of the port budgets, and a latch on the head flop's own clock would close on the same
edge.

Shift
~~~~~

``scan_en`` is a static port with no port register. It reaches the scan enable of every flop
and the test enable of the write buffer's nine clock gates through a buffer tree in each level,
so the gated registers shift with their chains. The rules for shift are these:

* Both resets must be held low while ``scan_en`` is high. The reset synchronizers are not on
  the chains, and their outputs stay asserted through the shift.
* Both ``clk`` and ``cfg_clk`` run at 10 ns (100 MHz), which is the shift mode that timing was
  signed off in. No chain crosses from one clock to the other, so the two clocks need no phase
  relation during shift.
* The constraints give every scan port 30% of the 10 ns period (3 ns) outside the slice,
  against the mean clock arrival at the slice's registers.
* ``scan_en`` is held constant in every timing mode, so no timing report covers its change.
  It should change only while both clocks are stopped.
* After ``scan_en`` falls, ``rst_n`` must stay low for at least two rising edges of ``clk`` and
  ``cfg_rst_n`` for at least one of ``cfg_clk`` before the outputs are quiet. Until then the
  port registers, which are scan flops, carry chain data.

The project has checked shift alone. ``make check-scan-shift-routed`` shifts a random pattern
through all 90 chains of the routed netlists (every level's, with the partitions at the ends of
the top's chains) and compares it at every ``scan_out``. The shift mode meets timing at SS, TT
and FF in sign-off and at SS and FF in flat timing. No ATPG patterns have been generated or
simulated.

Chains
~~~~~~

The summary above and the table below come from the same script as the result bits. It reads the
routed netlists and the chain files that the flow writes beside the routed databases, from the
integration layout of every level at 95138f4, whose sources are those of the release run (the
top's chain order on the clock tree is in the flow's results folder, since the top hands off no
chain file). For every chain the script follows each link from the scan-in port through the flops
in their shift order to the scan-out port, counts the inverters and lockup latches on the way,
checks that each latch is clocked from the net of the flop before it, and follows every flop's
clock back to a port. At the top it follows each
partition's chain ports to the top's own. "Level ports" are the chain's ports on the level that
holds it.

.. begin generated chains

=========================  ========  =========  =========================  =====  =======  =======  =======
Top ports                  Instance  Level      Level ports                Flops  Lockups  Inverts  Clock
=========================  ========  =========  =========================  =====  =======  =======  =======
scan_in[0], scan_out[0]    u_bank0   llc_bank   scan_in[0], scan_out[0]    232    0        no       clk
scan_in[1], scan_out[1]    u_bank0   llc_bank   scan_in[1], scan_out[1]    233    0        yes      clk
scan_in[2], scan_out[2]    u_bank0   llc_bank   scan_in[2], scan_out[2]    233    0        yes      clk
scan_in[3], scan_out[3]    u_bank0   llc_bank   scan_in[3], scan_out[3]    234    0        no       clk
scan_in[4], scan_out[4]    u_bank0   llc_bank   scan_in[4], scan_out[4]    233    0        yes      clk
scan_in[5], scan_out[5]    u_bank0   llc_bank   scan_in[5], scan_out[5]    233    0        yes      clk
scan_in[6], scan_out[6]    u_bank0   llc_bank   scan_in[6], scan_out[6]    234    0        no       clk
scan_in[7], scan_out[7]    u_bank0   llc_bank   scan_in[7], scan_out[7]    233    0        yes      clk
scan_in[8], scan_out[8]    u_bank0   llc_bank   scan_in[8], scan_out[8]    232    0        no       clk
scan_in[9], scan_out[9]    u_bank0   llc_bank   scan_in[9], scan_out[9]    234    0        no       clk
scan_in[10], scan_out[10]  u_bank0   llc_bank   scan_in[10], scan_out[10]  233    0        yes      clk
scan_in[11], scan_out[11]  u_bank0   llc_bank   scan_in[11], scan_out[11]  233    0        yes      clk
scan_in[12], scan_out[12]  u_bank0   llc_bank   scan_in[12], scan_out[12]  234    0        no       clk
scan_in[13], scan_out[13]  u_bank0   llc_bank   scan_in[13], scan_out[13]  233    0        yes      clk
scan_in[14], scan_out[14]  u_bank0   llc_bank   scan_in[14], scan_out[14]  233    0        yes      clk
scan_in[15], scan_out[15]  u_bank0   llc_bank   scan_in[15], scan_out[15]  234    0        no       clk
scan_in[16], scan_out[16]  u_bank1   llc_bank   scan_in[0], scan_out[0]    232    0        no       clk
scan_in[17], scan_out[17]  u_bank1   llc_bank   scan_in[1], scan_out[1]    233    0        yes      clk
scan_in[18], scan_out[18]  u_bank1   llc_bank   scan_in[2], scan_out[2]    233    0        yes      clk
scan_in[19], scan_out[19]  u_bank1   llc_bank   scan_in[3], scan_out[3]    234    0        no       clk
scan_in[20], scan_out[20]  u_bank1   llc_bank   scan_in[4], scan_out[4]    233    0        yes      clk
scan_in[21], scan_out[21]  u_bank1   llc_bank   scan_in[5], scan_out[5]    233    0        yes      clk
scan_in[22], scan_out[22]  u_bank1   llc_bank   scan_in[6], scan_out[6]    234    0        no       clk
scan_in[23], scan_out[23]  u_bank1   llc_bank   scan_in[7], scan_out[7]    233    0        yes      clk
scan_in[24], scan_out[24]  u_bank1   llc_bank   scan_in[8], scan_out[8]    232    0        no       clk
scan_in[25], scan_out[25]  u_bank1   llc_bank   scan_in[9], scan_out[9]    234    0        no       clk
scan_in[26], scan_out[26]  u_bank1   llc_bank   scan_in[10], scan_out[10]  233    0        yes      clk
scan_in[27], scan_out[27]  u_bank1   llc_bank   scan_in[11], scan_out[11]  233    0        yes      clk
scan_in[28], scan_out[28]  u_bank1   llc_bank   scan_in[12], scan_out[12]  234    0        no       clk
scan_in[29], scan_out[29]  u_bank1   llc_bank   scan_in[13], scan_out[13]  233    0        yes      clk
scan_in[30], scan_out[30]  u_bank1   llc_bank   scan_in[14], scan_out[14]  233    0        yes      clk
scan_in[31], scan_out[31]  u_bank1   llc_bank   scan_in[15], scan_out[15]  234    0        no       clk
scan_in[32], scan_out[32]  u_bank2   llc_bank   scan_in[0], scan_out[0]    232    0        no       clk
scan_in[33], scan_out[33]  u_bank2   llc_bank   scan_in[1], scan_out[1]    233    0        yes      clk
scan_in[34], scan_out[34]  u_bank2   llc_bank   scan_in[2], scan_out[2]    233    0        yes      clk
scan_in[35], scan_out[35]  u_bank2   llc_bank   scan_in[3], scan_out[3]    234    0        no       clk
scan_in[36], scan_out[36]  u_bank2   llc_bank   scan_in[4], scan_out[4]    233    0        yes      clk
scan_in[37], scan_out[37]  u_bank2   llc_bank   scan_in[5], scan_out[5]    233    0        yes      clk
scan_in[38], scan_out[38]  u_bank2   llc_bank   scan_in[6], scan_out[6]    234    0        no       clk
scan_in[39], scan_out[39]  u_bank2   llc_bank   scan_in[7], scan_out[7]    233    0        yes      clk
scan_in[40], scan_out[40]  u_bank2   llc_bank   scan_in[8], scan_out[8]    232    0        no       clk
scan_in[41], scan_out[41]  u_bank2   llc_bank   scan_in[9], scan_out[9]    234    0        no       clk
scan_in[42], scan_out[42]  u_bank2   llc_bank   scan_in[10], scan_out[10]  233    0        yes      clk
scan_in[43], scan_out[43]  u_bank2   llc_bank   scan_in[11], scan_out[11]  233    0        yes      clk
scan_in[44], scan_out[44]  u_bank2   llc_bank   scan_in[12], scan_out[12]  234    0        no       clk
scan_in[45], scan_out[45]  u_bank2   llc_bank   scan_in[13], scan_out[13]  233    0        yes      clk
scan_in[46], scan_out[46]  u_bank2   llc_bank   scan_in[14], scan_out[14]  233    0        yes      clk
scan_in[47], scan_out[47]  u_bank2   llc_bank   scan_in[15], scan_out[15]  234    0        no       clk
scan_in[48], scan_out[48]  u_bank3   llc_bank   scan_in[0], scan_out[0]    232    0        no       clk
scan_in[49], scan_out[49]  u_bank3   llc_bank   scan_in[1], scan_out[1]    233    0        yes      clk
scan_in[50], scan_out[50]  u_bank3   llc_bank   scan_in[2], scan_out[2]    233    0        yes      clk
scan_in[51], scan_out[51]  u_bank3   llc_bank   scan_in[3], scan_out[3]    234    0        no       clk
scan_in[52], scan_out[52]  u_bank3   llc_bank   scan_in[4], scan_out[4]    233    0        yes      clk
scan_in[53], scan_out[53]  u_bank3   llc_bank   scan_in[5], scan_out[5]    233    0        yes      clk
scan_in[54], scan_out[54]  u_bank3   llc_bank   scan_in[6], scan_out[6]    234    0        no       clk
scan_in[55], scan_out[55]  u_bank3   llc_bank   scan_in[7], scan_out[7]    233    0        yes      clk
scan_in[56], scan_out[56]  u_bank3   llc_bank   scan_in[8], scan_out[8]    232    0        no       clk
scan_in[57], scan_out[57]  u_bank3   llc_bank   scan_in[9], scan_out[9]    234    0        no       clk
scan_in[58], scan_out[58]  u_bank3   llc_bank   scan_in[10], scan_out[10]  233    0        yes      clk
scan_in[59], scan_out[59]  u_bank3   llc_bank   scan_in[11], scan_out[11]  233    0        yes      clk
scan_in[60], scan_out[60]  u_bank3   llc_bank   scan_in[12], scan_out[12]  234    0        no       clk
scan_in[61], scan_out[61]  u_bank3   llc_bank   scan_in[13], scan_out[13]  233    0        yes      clk
scan_in[62], scan_out[62]  u_bank3   llc_bank   scan_in[14], scan_out[14]  233    0        yes      clk
scan_in[63], scan_out[63]  u_bank3   llc_bank   scan_in[15], scan_out[15]  234    0        no       clk
scan_in[64], scan_out[64]  u_ctrl    llc_ctrl   scan_in[0], scan_out[0]    307    0        yes      clk
scan_in[65], scan_out[65]  u_ctrl    llc_ctrl   scan_in[1], scan_out[1]    307    0        yes      clk
scan_in[66], scan_out[66]  u_ctrl    llc_ctrl   scan_in[2], scan_out[2]    307    0        yes      clk
scan_in[67], scan_out[67]  u_ctrl    llc_ctrl   scan_in[3], scan_out[3]    307    0        yes      clk
scan_in[68], scan_out[68]  u_ctrl    llc_ctrl   scan_in[4], scan_out[4]    308    0        no       clk
scan_in[69], scan_out[69]  u_ctrl    llc_ctrl   scan_in[5], scan_out[5]    307    0        yes      clk
scan_in[70], scan_out[70]  u_ctrl    llc_ctrl   scan_in[6], scan_out[6]    307    0        yes      clk
scan_in[71], scan_out[71]  u_ctrl    llc_ctrl   scan_in[7], scan_out[7]    307    0        yes      clk
scan_in[72], scan_out[72]  u_ctrl    llc_ctrl   scan_in[8], scan_out[8]    307    0        yes      clk
scan_in[73], scan_out[73]  u_ctrl    llc_ctrl   scan_in[9], scan_out[9]    308    0        no       clk
scan_in[74], scan_out[74]  top       llc_slice  scan_in[74], scan_out[74]  315    9        yes      clk
scan_in[75], scan_out[75]  top       llc_slice  scan_in[75], scan_out[75]  315    9        yes      clk
scan_in[76], scan_out[76]  top       llc_slice  scan_in[76], scan_out[76]  315    9        yes      clk
scan_in[77], scan_out[77]  top       llc_slice  scan_in[77], scan_out[77]  315    9        yes      clk
scan_in[78], scan_out[78]  top       llc_slice  scan_in[78], scan_out[78]  315    9        yes      clk
scan_in[79], scan_out[79]  top       llc_slice  scan_in[79], scan_out[79]  315    9        yes      clk
scan_in[80], scan_out[80]  top       llc_slice  scan_in[80], scan_out[80]  316    9        no       clk
scan_in[81], scan_out[81]  top       llc_slice  scan_in[81], scan_out[81]  315    9        yes      clk
scan_in[82], scan_out[82]  top       llc_slice  scan_in[82], scan_out[82]  315    9        yes      clk
scan_in[83], scan_out[83]  top       llc_slice  scan_in[83], scan_out[83]  315    9        yes      clk
scan_in[84], scan_out[84]  top       llc_slice  scan_in[84], scan_out[84]  315    9        yes      clk
scan_in[85], scan_out[85]  top       llc_slice  scan_in[85], scan_out[85]  315    1        yes      clk
scan_in[86], scan_out[86]  top       llc_slice  scan_in[86], scan_out[86]  315    0        yes      clk
scan_in[87], scan_out[87]  top       llc_slice  scan_in[87], scan_out[87]  316    0        no       clk
scan_in[88], scan_out[88]  top       llc_slice  scan_in[88], scan_out[88]  28     0        no       cfg_clk
scan_in[89], scan_out[89]  top       llc_slice  scan_in[89], scan_out[89]  28     0        no       cfg_clk
=========================  ========  =========  =========================  =====  =======  =======  =======

.. end generated chains

A machine-readable list of each level's chains, with the scan-in and scan-out ports and the
flops in shift order, is written by ``make handoff`` from the level's routed database, beside
the other hand-off views.
