# Bungoma-LLC

Bungoma-LLC is one slice of the inclusive last-level cache of a 32-core server processor, built
in the ASAP7 PDK for 0.9 GHz at the slow corner. A slice holds 256 KB in 16 ways of 64-byte lines
over four address-interleaved banks, replaces with two-level eviction priority over NRU, trains a
PC-indexed locality predictor, and carries its own memory BIST over all 77 SRAM macros and scan.
The design is hardened as four copies of a bank partition (`llc_bank`), one control partition
(`llc_ctrl`) and the top (`llc_slice`), which also passes the neighbouring slices' ring through in
exactly two cycles.

![Routed slice, signal metals M3, M4 and M7](doc/figures/slice_layout.png)

The picture is the routed top with the partitions' layouts merged (the top's GDS at commit
ad154c6, drawn by `scripts/layout_picture.py`). The four banks stand in a row with their data
macros in four columns, control sits at the south centre, and the query, register and BIST
paths climb the channel between the second and third bank to the north band.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS (0.63 V, 100 C), setup | 1.111 ns, 35 ps uncertainty, 5% OCV | slack +19.0 ps bank, +44.5 ps control, +84.2 ps top on the partitions' views, +54.5 ps flat | sign-off `slack` of each level, `make flat-timing` |
| Hold at FF | met, 8 ps uncertainty | +5.5 ps bank, +12.3 ps control, +10.5 ps top, +10.1 ps flat | sign-off `slack`, `make flat-timing` |
| Modes | func, mbist, shift | all three met at SS, TT and FF on each level, and flat at SS and FF | sign-off `slack`, `make flat-timing` |
| Hit latency | at most 10 cycles | 9 | bench `workload` |
| Read bandwidth | 32 bytes a cycle (28.8 GB/s) | 32 | bench `workload` |
| BIST | all 77 macros, at most 20 active, under 20,000 cycles | 77 macros, 16 or 13 active, 10,931 cycles; faults planted in one macro of every bank, and in every macro, are each found | bench `mbist`, `mbist_fault` |
| Scan chains | at most 400 flops, each within its partition | bank 16 of 232 to 234, control 10 of 307 to 308, top 16 of 28 to 316; all 90 chains shift on the routed netlists | `make check-floorplan`, `check-scan-shift-routed` |
| Skew at port registers | sign-off's `clocks` bound; the port budgets set aside the 35 ps setup uncertainty | 16.7 ps bank, 2.9 ps control, 26.7 ps top in sign-off; at most 17.8 ps from the mean in the own check | sign-off `clocks`, `make check-port-skew` |
| SLVT share | at most 32% of cells | 7.0% bank, 0.2% control, 12.3% top, 7.2% over all levels | `make check-targets` |
| Utilization | bank 54%, control 52% | 54.6% and 53.5% | sign-off `placement` |
| Plain channels | at most 12 um | 10.26 um | `make check-floorplan-llc_slice` |
| Outline | 1.1 wide by 1 tall | 565.1 x 515.2 um | top floorplan |
| Static IR drop | 1% in a partition, 2% in the top | bank 0.69%, control 0.56%; top 7.57% in sign-off (open, see below), 1.30% in the own check; every BIST session within its share | sign-off `ir`, `make check-session-ir` |
| Cells | about 119,000 and 77 macros | 129,032 placed after the clock trees and repair (4 x 22,645, 14,535 and 23,917), 98,130 synthesized | sign-off `placement` |
| Router violations, LVS, DRC | none, no class beyond a stock block's | 0 at every level; LVS and DRC pass at every level | sign-off `routing`, `lvs`, `drc` |
| Coverage | 90% of lines and branches | bank 100% and 100%, control 99.1% and 98.6%, slice 99.5% and 99.2% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control logic | bank 30 and 18, control 29 and 19, slice 29 and 20 | sign-off `mutants` |

The partition figures come from their whole sign-off runs at commit c88b24e, the top's from its
whole run at ad154c6, flat timing from `make flat-timing` at ad154c6, and the own checks from
their runs on the same layouts. Excerpts of each report stand in `runs/excerpts/`, and
`runs/signoff-all-levels.rst` tells the story of these runs.

## State

Both partitions are signed off: `llc_bank` and `llc_ctrl` each gave SIGNOFF PASS (27 checks) at
commit c88b24e, and their figures are in `runs/signoff.csv`. The top's whole run at ad154c6
gave SIGNOFF OPEN (28 passed, DRC, LVS and the levels check among them): its only open item is
the static drop, which the sign-off analysis reads on one node of each partition's pins (below).
A clean-clone run of `.ci/run` at 76bec53 gave 20 passed and 0 failed in 51 minutes. The port
skew check changed after it (d99b363), and its CI steps, both partitions' skew and the fault
cases (10 of 10), passed again on their own.

The RTL is frozen as of commit b3d474c (`doc/plan.rst`). Later changes need a reason from a
report, a review or a failing test.

Closed:

* the specification (`doc/interface.rst`) with the behaviours that the bench checks, the plan
  (`doc/plan.rst`) with the port budgets, and the design review with both reviews' cases;
* the two protocol models, which pass (`make model`, `doc/model.rst`);
* the full RTL of every level and the slice testbench with its reference model, whose twelve
  runs pass on the RTL and on every level's synthesized and routed netlists;
* every level routed to GDS, with the partitions' LEF and slow, typical and fast Liberty
  views, each written in a session of its own;
* flat timing across the levels in all three modes at SS and FF;
* the own checks of scan shift on the routed netlists, port register skew, the static drop of
  each BIST session, utilization, channels, SLVT share and chain lengths, each seen to fail on
  a bad input;
* coverage and the routed partitions' own checks in the landing checks (`.ci/run`).

Open, each in `signoff/pending`:

* `llc_slice:ir`, a 'tool:' item: the sign-off drop analysis puts each partition's whole power
  on one node of its 0.288 um M6 supply pins and reads 7.57% on VDD and 4.87% on VSS at
  `u_ctrl`. With only M6 made ideal the same grid reads 1.27%. The own check
  `make check-session-ir-llc_slice`, which counts the pins in the partitions' own analyses,
  stands in with 1.30% (9.08 mV) on VDD and 5.29 mV on VSS. Wider M6 supply pins in the
  partitions would satisfy the analysis as it stands, at the cost of laying both out again.

Weaknesses that are known and not mended: the bank's fast-corner hold margin is only 5.5 ps
(10.1 ps flat); the bank's grid step warns of 436 missing M4 to M5 vias at macro stripe edges
(grid and drop checks pass); the partitions' M6 supply pins are 0.288 um straps, which is what the top's drop
analysis stumbles on; the own drop check of the top makes M6 nearly ideal over the whole layer,
not only inside the partitions, and its fault case runs apart from the landing checks
(`make check-session-ir-faults`, 34 minutes); equivalence holds `scan_en` at 0, and at the top
runs without the clock-control rule, so the `clk` and `cfg_clk` crossings are not proved there;
one core reset synchronizer serves the whole die; the DRC deck runs on the windows that the
sign-off command draws, not on the whole die; the cell count after repair is 8% over the
planned 119,000; and the bench judges no output during scan shift and for the two clock edges
after it, since the port registers then carry chain data.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | the SystemVerilog of every level, one module per file |
| `tb/`, `model/` | the self-checking slice testbench, its reference model, the macro models, and the Murphi protocol models |
| `doc/` | the interface specification, the implementation plan, port budgets, the integration notes, the design review and the protocol models' results |
| `flow/` | constraints by level and mode, and the floorplan, grid, pin, scan, clock and repair scripts of each level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | the sign-off configurations, the specification's limits and the pending list |
| `scripts/`, `tests/` | the project's own checks (floorplan and scan targets, scan shift, port register skew, drop of each BIST session, four-state run, targets table), flat timing, the layout picture, and their inputs |
| `runs/` | the run table, a record of each run that decided something, the figures that sign-off records (`signoff.csv`, written by `signoff run --record`) and excerpts of the sign-off reports |

## Building and checking

The tools the project needs are OpenROAD-flow-scripts with the ASAP7 platform, the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, Verilator, KLayout, and the
installed sign-off command `signoff`, which is the project's sign-off. `rumur` (Debian package)
runs the protocol models.

| Command | Does |
|---|---|
| `.ci/run` | the landing checks: lock, design, bench, coverage and mutants at every level, the bank through placement with the flow's own checks, equivalence, floorplan targets, both partitions to their views, early sign-off of every level, the own checks on bad inputs, and the routed partitions' scan shift, port register skew and BIST-session drop; it ends with a pass and fail count |
| `make handoff-llc_bank handoff-llc_ctrl` | the partitions from RTL to GDS, netlist, LEF and Liberty views in `build/NAME/final/` |
| `make gds-llc_slice` | the top on the partitions' views, with their GDS merged |
| `make handoff` | every level's views for chip integration in `build/handoff/NAME/` (GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, each mode's SDC, scan chains), the ring pin check and a manifest (`doc/integration.rst`) |
| `make signoff` | every level rebuilt and signed off whole, then flat timing and the own scripts |
| `make flat-timing` | flat timing of every level's routed netlist and parasitics, in each mode at SS and FF |
| `make model` | the two Murphi models (outside CI) |

`build/` is a working folder and is never committed.
