Runs
====

One row for each run that decided something. Slack is the worst at the slow corner (setup) and
the fast corner (hold), in ps; area is the placed standard-cell area without taps and fill.
Each row names its record.

=========================== ========= ============= ========== ======= ====== ===================== ======= =============== ==============================
Run                         Level     Stage reached WNS        TNS     Hold   Overflow              DRC     Area (um2)      Record
=========================== ========= ============= ========== ======= ====== ===================== ======= =============== ==============================
first placement             llc_bank  detail place  +33.5      0       n/a    n/a                   n/a     3,102 (synth)   placement-partitions.rst
first placement             llc_ctrl  detail place  -36.9      n/a     n/a    n/a                   n/a     2,418 (synth)   placement-partitions.rst
scan port buffers           llc_ctrl  detail place  +2.4       0       n/a    n/a                   n/a     2,418 (synth)   placement-partitions.rst
stand-in partitions         llc_slice place repair  +79.8      0       n/a    n/a                   n/a     1,786 (synth)   placement-top-standins.rst
first route                 llc_bank  GDS           +7.6       0       +9.2   5 to 9 edges          0       n/a             partitions-routed.rst
first route                 llc_ctrl  GDS           +43.9      0       +9.3   0 to 1 edge           0       n/a             partitions-routed.rst
resized cores               llc_bank  GDS           +19.0      0       +5.5   3 edges               0       3,102           partitions-routed.rst
resized cores               llc_ctrl  GDS           +48.4      0       +11.3  0                     0       2,199           partitions-routed.rst
regfile straps              llc_ctrl  GDS           +45        0       +12    0                     0       2,261           control-ir.rst
whole sign-off              llc_bank  GDS           +19.0      0       +5.5   3 edges               0       3,212           whole-signoff-partitions.rst
whole sign-off, final bench llc_bank  signed off    +19.0      0       +5.5   3 edges               0       3,213           signoff-all-levels.rst
whole sign-off, final bench llc_ctrl  signed off    +44.5      0       +12.3  0                     0       2,254           signoff-all-levels.rst
partial sign-off            llc_slice GDS           +84.2      0       +10.5  0                     n/a     3,357           signoff-all-levels.rst
whole sign-off              llc_slice open (ir)     +84.2      0       +10.5  0                     0       3,357           signoff-all-levels.rst
flat timing                 all       GDS           +54.5      0       +10.1  n/a                   n/a     n/a             signoff-all-levels.rst
new top grid, power and ir  llc_slice GDS           +93.5      0       +8.7   13 edges              n/a     n/a             top-drop.rst
make signoff at b6c443a     llc_bank  failed (hold) +32.9      0       -0.3   n/a                   0       3,278           signoff-final.rst
make signoff at b6c443a     llc_ctrl  signed off    +41.7      0       +9.3   n/a                   0       2,249           signoff-final.rst
make signoff at b6c443a     llc_slice failed levels +107.3     0       +9.0   14 edges              0       3,375           signoff-final.rst
make signoff at b6c443a     all       flat timing   +58.8      0       +9.3   n/a                   n/a     n/a             signoff-final.rst
bank timing ECO, whole run  llc_bank  signed off    +31.0      0       +12.7  n/a                   0       3,288           signoff-final.rst
make signoff at 9a07903     llc_bank  signed off    +30.8      0       +12.7  n/a                   0       3,319           signoff-9a07903.rst
make signoff at 9a07903     llc_ctrl  signed off    +41.2      0       +11.1  n/a                   0       2,264           signoff-9a07903.rst
make signoff at 9a07903     llc_slice signed off    +29.1      0       +18.3  n/a                   0       3,829           signoff-9a07903.rst
make signoff at 9a07903     all       flat timing   +42.1      0       +11.7  n/a                   n/a     n/a             signoff-9a07903.rst
budget views, top again     llc_slice GDS           +22.7      0       +17.3  n/a                   n/a     n/a             budget-views.rst
make signoff at c257ecf     llc_bank  signed off    +30.8      0       +12.7  n/a                   0       3,319           signoff-c257ecf.rst
make signoff at c257ecf     llc_ctrl  signed off    +41.2      0       +11.1  n/a                   0       2,264           signoff-c257ecf.rst
make signoff at c257ecf     llc_slice signed off    +22.7      0       +17.3  n/a                   0       3,548           signoff-c257ecf.rst
make signoff at c257ecf     all       flat timing   +20.7      0       +11.7  n/a                   n/a     n/a             signoff-c257ecf.rst
make signoff at 837fa78     llc_bank  signed off    +30.8      0       +12.7  n/a                   0       3,319           signoff-837fa78.rst
make signoff at 837fa78     llc_ctrl  signed off    +41.2      0       +11.1  n/a                   0       2,264           signoff-837fa78.rst
make signoff at 837fa78     llc_slice signed off    +22.7      0       +17.3  n/a                   0       3,548           signoff-837fa78.rst
make signoff at 837fa78     all       flat timing   +20.7      0       +11.7  n/a                   n/a     n/a             signoff-837fa78.rst
scan restitch, first top    llc_slice GDS           +41.7      0       +20.3  n/a                   n/a     n/a             top-scan-lockups.rst
scan restitch, second top   llc_slice GDS           +89.0      0       +18.5  n/a                   n/a     n/a             top-scan-lockups.rst
make signoff at fb37d63     llc_bank  signed off    +29.2      0       +12.5  n/a                   0       3,225           signoff-fb37d63.rst
make signoff at fb37d63     llc_ctrl  signed off    +47.4      0       +12.0  n/a                   0       2,254           signoff-fb37d63.rst
make signoff at fb37d63     llc_slice signed off    +145.1     0       +14.2  n/a                   0       3,466           signoff-fb37d63.rst
make signoff at fb37d63     all       flat timing   +55.7      0       +12.5  n/a                   n/a     n/a             signoff-fb37d63.rst
make signoff at 90a42c2     llc_bank  signed off    +29.2      0       +12.5  n/a                   0       3,225           signoff-90a42c2.rst
make signoff at 90a42c2     llc_ctrl  signed off    +47.4      0       +12.0  n/a                   0       2,254           signoff-90a42c2.rst
make signoff at 90a42c2     llc_slice signed off    +145.1     0       +14.2  n/a                   0       3,466           signoff-90a42c2.rst
make signoff at 90a42c2     all       flat timing   +55.7      0       +12.5  n/a                   n/a     n/a             signoff-90a42c2.rst
make signoff at 196a934     llc_bank  signed off    +29.2      0       +12.5  n/a                   0       3,225           signoff-196a934.rst
make signoff at 196a934     llc_ctrl  signed off    +47.4      0       +12.0  n/a                   0       2,254           signoff-196a934.rst
make signoff at 196a934     llc_slice signed off    +145.1     0       +14.2  n/a                   0       3,466           signoff-196a934.rst
make signoff at 196a934     all       flat timing   +55.7      0       +12.5  n/a                   n/a     n/a             signoff-196a934.rst
=========================== ========= ============= ========== ======= ====== ===================== ======= =============== ==============================

Slack after the first placement rows is the flow's own, with ideal clocks; from the first route
on it is the sign-off command's, with extracted parasitics and 5% derates, except the new top
grid's row, which is the flow's own after routing.
