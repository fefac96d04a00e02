# Bungoma-LLC

Bungoma-LLC is one slice of the inclusive last-level cache of a 32-core server processor, built
in the ASAP7 PDK for 0.9 GHz at the slow corner. A slice holds 256 KB in 16 ways of 64-byte lines
over four address-interleaved banks, replaces with two-level eviction priority over NRU, trains a
PC-indexed locality predictor, and carries its own memory BIST over all 77 SRAM macros and scan.
The design is hardened as four copies of a bank partition (`llc_bank`), one control partition
(`llc_ctrl`) and the top (`llc_slice`), which also passes the neighbouring slices' ring through in
exactly two cycles.

![Routed slice: partitions, macros, cell areas and the top's signal wires](doc/figures/slice_layout.png)

The routed slice of the `make signoff` run at commit fb37d63, drawn from the levels' DEFs by
`make layout-pictures` (drawn again from the release run's DEFs, the picture is the same byte for
byte): partitions light grey, macros blue, standard-cell areas sand, and the
top's signal wires on M2 to M7, without the supply grid. The four banks stand in a row, control
sits at the south centre, and the top's clock tree is drawn in `doc/figures/clock_tree.png`.

## Release 1.5

Release 1.5 is the `make signoff` run at commit 196a934, from a fresh clone with `build/` empty
and the lock beside it, and the views of its `make handoff` step. It gave **SIGNOFF PASS at all
three levels** (`llc_bank` 27 checks, `llc_ctrl` 27, `llc_slice` 29, the lock among them) and
every own script and fault case passed in the same run, judged on that run's lines of the step
table alone. Its recorded figures equal those of release 1.4 (the run at 90a42c2) and of the run
at fb37d63, from which the tables below and in `doc/` were written; `runs/signoff-196a934.rst`
records the run and what was compared, and `runs/area-power.rst` compares the layout with
release 1.3 (the run at 837fa78).
The landing checks at db0c6df in a clean clone with an empty HOME gave 21 passed, 0 failed in
793 s; after it only the README, the plan, the run records and the text of `tb/pending` changed.

## Targets and results

| Target | Specification or job | Measured | Run |
|---|---|---|---|
| Clock at SS (0.63 V, 100 C), setup | 1.111 ns, 35 ps uncertainty, 5% OCV | +29.2 ps bank, +47.4 ps control, +145.1 ps top on the partitions' views, +55.7 ps flat | sign-off `slack`, `make flat-timing` |
| Hold at FF | met, 8 ps uncertainty | +12.5 ps bank, +12.0 ps control, +14.2 ps top, +12.5 ps flat | sign-off `slack`, `make flat-timing` |
| Modes | func, mbist, shift | all three at SS, TT and FF on each level, and flat at SS and FF | sign-off `slack`, `make flat-timing` |
| Hit latency | at most 10 cycles | 9 | bench `workload` |
| Read bandwidth | 32 bytes a cycle (28.8 GB/s) | 32 | bench `workload` |
| BIST | all 77 macros, at most 20 active, under 20,000 cycles | 77 macros, 10,931 cycles, faults found in exactly the listed bits on the RTL and the routed netlists | bench `mbist`, `mbist_fault`; `make check-bist-netlist` |
| Scan chains | at most 400 flops, each within its partition | at most 234 (bank), 308 (control), 316 (top); 100 lockup latches at the top; all 90 chains shift on the routed netlists | `make check-targets`, `check-scan-shift-routed` |
| Port register skew | within the 35 ps setup uncertainty; job: 15 ps at the top | top +19.7 / +31.6 ps (SS/FF), bank +17.2 / +13.8 ps, control -5.1 / -5.4 ps | `make check-port-skew` |
| SLVT share | at most 32% of cells | 7.4% bank, 0.1% control, 12.3% top, 7.5% over all levels | `make check-targets` |
| Utilization | bank 54%, control 52% | 54.2% and 53.0% | `make check-targets` |
| Partition budgets | the top keeps to its share of each path | every group within its budget in every mode | `make check-budgets` |
| Outline | at most 294,000 um2 | 291,094 um2 | sign-off `goals` |
| Static IR drop | 1% in a partition, 2% in the top | 0.67% bank, 0.56% control, 1.88% top | sign-off `ir` |
| Cells | about 119,000 and 77 macros; job: slice at most 132,000, top at most 1,500 hold buffers | 130,121 (4 x 23,047, 14,430 and 23,503), 96,009 synthesized; 4,678 hold buffers at the top | `make report-cells`, `make report-hold` |
| Power | job: top and slice below release 1.3 | slice 436.89 mW (436.94), the top's own cells 12.77 mW (12.83) | sign-off reports |
| Router violations, LVS, DRC | none | 0; LVS and DRC pass at every level (DRC on the windows that sign-off draws) | sign-off `routing`, `lvs`, `drc` |
| Coverage and mutants | 90% of lines and branches; 85% of 30 and 70% of 20 mutants | passed at every level | sign-off `coverage`, `mutants` |

## Closed

* SIGNOFF PASS at every level in one `make signoff` from a fresh clone (196a934), with the bench
  and model locked, the lock passing at every level, and every own script and fault case passing;
* the top's designed clock tree: a trunk to a hub and timed branches to every region, gate and
  partition (`runs/top-clock.rst`, the plan's Clocking section), insertion at FF 280.6 to 251.3 ps;
* scan chains ordered on the clock tree, with 100 lockup latches between gate branches
  (`runs/top-scan-lockups.rst`);
* budget views moved arc by arc (`doc/budgets.rst`);
* no extra tie cell (control's 184 write mask ties now share one cell a macro), and 755 repeater
  pairs down to 55 (9 a bank and 19 at the top, kept for slack or at port buffers); the registers with a tied input stay, with their reason in
  the plan, so the row `own:report-cells` is gone;
* the slice at 130,121 cells (136,488 before), sign-off power below release 1.3's, and every
  level's sign-off slack at least +12.0 ps (`runs/area-power.rst`);
* the reset's recovery, removal and release timing at every level and mode (`make report-reset`);
* neutral names for the equivalence include and target (`tools/equivalence.mk`,
  `make equivalence-llc_bank`);
* `make signoff` judges each own step on the current run's lines of its step table alone;
* the slice interface states what the ports do across both resets, when `wdat_ready` is high,
  the register read data and decode, and the victim choice's used bits and reservations
  (`doc/interface.rst`).

## Open

* the top's hold buffers: 4,678 against the job's 1,500 (`tb/pending`, `own:job-top-hold-buffers`);
  most stand behind input ports, whose capture clock comes 25 to 60 ps after the reference at FF;
* the top's port register skew: +19.7 / +31.6 ps against the job's 15 ps (`tb/pending`,
  `own:job-port-skew`);
* the slice stays 9% over the planned 119,000 cells; every cell left has a reason in the plan.

Known weaknesses that are not mended are listed in `doc/plan.rst` (Known weaknesses).

## Building and checking

The project needs OpenROAD-flow-scripts with the ASAP7 platform, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst` (which also says which tool runs
each step), Verilator, KLayout, and the installed sign-off command `signoff`, which is the
project's sign-off. `rumur` (Debian package) runs the protocol models. `build/` is a working
folder and is never committed.

| Command | Does |
|---|---|
| `.ci/run` | the landing checks: lock, design, bench, coverage and mutants at every level, the top synthesized on black-box partitions, the bank through placement, equivalence, floorplan and scan targets, early sign-off of every level, and the own checks on bad inputs that need no routed level |
| `make handoff-llc_bank handoff-llc_ctrl` | the partitions from RTL to GDS, netlist, LEF, Liberty and budget views in `build/NAME/final/` |
| `make gds-llc_slice` | the top on the partitions' budget views, to its timing ECO |
| `make signoff` | every level rebuilt and signed off whole with `--record`, then flat timing, budgets, hand-off views and every own script with its fault cases; the run's step times in `build/signoff_steps.txt`, which each run starts afresh |
| `make handoff` | every level's views for chip integration in `build/handoff/NAME/` (`doc/integration.rst`) |
| `make report-cells`, `report-hold`, `report-reset` | cells by level and kind, the top's hold buffers by path, the reset's timing |
| `make model` | the two Murphi protocol models (outside CI) |

The design and its plan are in `doc/` (interface, plan, budgets, integration, test, design
review, protocol models), the flow's scripts and constraints in `flow/`, the project's own checks
in `scripts/` and `tests/`, and each run that decided something in `runs/`.
