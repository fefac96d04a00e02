Top clock tree
==============

The top of release 1.3 built one stock tree over all of its registers (``-max_skew 30``) and
gave each partition a timed branch tapped from the tree's root delay stages. At FF its port
registers stood from -10.0 to +33.0 ps from the registers' mean arrival, and 3,313 of its 5,623
hold buffers stood behind input ports, whose minimum delay counts from the register nearest
that mean.

The designed tree (the plan, Clocking) gives the north band, the channel and the south band a
tree each, and feeds every region root, the clock gates of the write buffer and every partition
clock pin from a hub in the south band, each over a branch padded until it meets the target.
Every layout below is the top alone on the released partitions' views (``make gds-llc_slice``
with ``BANK_VIEWS`` and ``CTRL_VIEWS`` on the release 1.3 build). The release's figures come
from its own build. The designed tree's come from the runs at 5dd7dcf (a branch for each clock
gate, partitions 12 ps ahead of the top) and at 1f01741 (one shared branch for the gates,
branches timed with a global route's offsets), measured with sign-off's extraction (``signoff
run signoff/llc_slice.toml --only parasitics,slack,clocks``).

Results
-------

============================================== ================== ================== ==================
Figure                                         Release 1.3        5dd7dcf            1f01741
============================================== ================== ================== ==================
Clock at the top's registers, SS (least,       432.5, 455.5,      404.2, 428.0,      397.9, 413.8,
mean, most)                                    480.0 ps           446.5 ps           424.1 ps
Clock at the top's registers, FF               265.0, 280.6,      243.8, 266.9,      245.2, 256.9,
                                               313.6 ps           302.3 ps           289.7 ps
Port registers from the mean, SS               -23.0 to +24.5 ps  -23.8 to +18.4 ps  -15.9 to +10.3 ps
Port registers from the mean, FF               -10.0 to +33.0 ps  -23.2 to +35.3 ps  -9.6 to +32.8 ps
Own port skew check (35 ps)                    passes             fails at FF        passes
Hold buffers after the clock tree stage        1,307              1,486              1,369
Hold buffers, final                            5,623              6,969              4,513
Cells of the top, final                        25,521             26,882             24,291
Flow slack of the final stage, setup and hold  +0.2, +19.5 ps     +5.4, +19.2 ps     +4.4, +16.1 ps
Hand-off gate (flow slack at least 0)          passes             passes             passes
Sign-off ``slack``                             passes             passes             passes
Flat timing, setup and hold                    +20.7, +11.7 ps    +60.0, +11.7 ps    +60.0, +11.7 ps
Flat clock balance, banks against the top, FF  +9.0 to +11.4 ps   +4.6 to +29.3 ps   +3.8 to +32.0 ps
============================================== ================== ================== ==================

The least, mean and most arrival are taken over all 4,414 registers of ``clk`` in the own port
skew check's session. The hold buffers by the hold trace's groups (``make report-hold``, func at
FF first):

================================= ============ ======== ========
Paths                             Release 1.3  5dd7dcf  1f01741
================================= ============ ======== ========
input ports to the top's          3,313        1,903    2,288
registers
write buffer registers among      1,336        3,630    1,433
themselves
partitions' outputs and inputs    675          436      361
other registers of the top        175          162      156
the top's registers to output     124          787      261
ports
on no worst path                  0            51       14
================================= ============ ======== ========

At FF the inputs of the south band now meet their capture clock 26 to 34 ps after the reference
clock (36 to 39 ps in the release), the query's 33 ps (63 ps) and the ring's 55 ps (62 ps).

Causes
------

The first designed tree gave each of the nine clock gates a branch of its own, seven to ten
stages long. The write buffer's scan and data paths run from one entry's registers to the next,
and between two such branches they shared only the port and the hub, so the derates acted on
nearly all of both clocks with little reconvergence credit. Those paths took 2,294 more hold
buffers than the release, and the outputs of ``u_return`` against the reference register behind
a gate 663 more. In the run at 1f01741 the gates share one branch to a gate hub beside them, and
the write buffer's count is back near the release's.

The placement estimate at the clock tree stage also misjudged the branches. It put every branch
of 5dd7dcf within 9 ps of the mean at SS and FF, but routed, the north band's port registers came
out 9 to 18 ps late at SS and 22 to 35 ps late at FF, and the outer banks' registers 16 and
23.5 ps late at SS. The first routed layout, with the partitions matched to the top's mean,
missed the flow's setup by 4.4 ps on the paths from the banks' scan outputs to the top's ports,
hence the 12 ps lead of 5dd7dcf. A global route of the built tree foretold most of this (north
band +23 ps, outer banks +12 and +16 ps against the placement estimate), and 1f01741 adds each
branch's offset to every later estimate instead of the lead.

The outer banks' registers now see the clock up to 32 ps (FF) after the top's in flat timing,
against 11 ps in the release. Flat timing still passes, but that balance rests on the offsets
of one global route and the budget views' insertion delay, and the real views read later.

The north band's branch stays the weak point at FF. Its 430 um of M6 and M7 and its tree across
the die's width take much of their delay in wire, which is as slow at FF as at SS, while the
gates and the south band gain from the fast corner. Matched at SS and FF together it still sits
about 20 ps late at FF in the estimate, because it is one of the latest branches and cannot be
made earlier.

Not checked
-----------

The whole sign-off was not run on these layouts, only its ``parasitics``, ``slack`` and
``clocks`` checks. The partitions were not laid out again: the top stands on the release's views.
