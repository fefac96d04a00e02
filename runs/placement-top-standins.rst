First placement of the top on stand-in partitions
=================================================

The top was placed before the partitions had abstracts, on LEF views of the right size and pin
sides written from the port lists. The die is 565.056 x 515.16 um, with the banks 138.67 um apart
and 10.31 um channels. The top's own logic is 9,343 cells after synthesis, 4,472 of them flops.

===================== ========== ========= =======
Stage                 WNS (ps)   TNS (ps)  Cells
===================== ========== ========= =======
global place          -1235      -20322    15,541
detail place          -267       -2841     16,291
after placement repair +79.8     0         15,531
===================== ========== ========= =======

The misses before repair were the long top-level wires from the single core reset synchronizer
and the write bus beat select to the four banks. A timing repair pass after detailed placement
closed them. Static drop, fed from bumps at a 50 um pitch, was 1.74% (VDD) and 1.36% (VSS)
against the top's 2% share, with the partitions' power estimated (59 mW a bank, 16 mW control).

The top must be placed again on the partitions' real abstracts. Hold and the clock tree were not
run.
