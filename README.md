# Bungoma-LLC

Bungoma-LLC is one slice of the inclusive last-level cache of a 32-core server processor, built
in the ASAP7 PDK for 0.9 GHz at the slow corner. A slice holds 256 KB in 16 ways of 64-byte lines
over four address-interleaved banks, replaces with two-level eviction priority over NRU, trains a
PC-indexed locality predictor, and carries its own memory BIST over all 77 SRAM macros and scan.
The design is hardened as four copies of a bank partition (`llc_bank`), one control partition
(`llc_ctrl`) and the top (`llc_slice`), which also passes the neighbouring slices' ring through in
exactly two cycles.

![Routed slice: partitions, macros, cell areas and the top's signal wires](doc/figures/slice_layout.png)

The routed slice of the `make signoff` run at commit b6c443a, drawn from the levels' DEFs by
`make layout-pictures`: partitions light grey, macros blue, standard-cell areas sand, and the
top's signal wires on M2 to M7, with the supply grid left out. The four banks stand in a row with
their data macros in four columns, control sits at the south centre, and the query, register and
BIST paths climb the channel between the second and third bank to the north band. Larger
pictures of the slice, a bank and control are in `doc/figures/`.

## Release 1.0

Release 1.0 is the `make signoff` run at commit b6c443a: the routed databases of every level
that it built from a fresh clone, and the views that its `make handoff` step wrote.
**The slice is not signed off**: no single `make signoff` run has yet given SIGNOFF PASS at all
three levels.

* `llc_ctrl` gave SIGNOFF PASS (26 checks) in that run.
* `llc_bank` gave SIGNOFF FAIL there on one hold path, -0.28 ps at FF from `scan_in[5]` to a
  scan flop, after its scan inputs were given 25 ps of early arrival. The bank now hands off the
  flow's scripted timing ECO (c2af6a2), and its whole run on that ECO, from a fresh build at
  c6aa984, gave SIGNOFF PASS (26 checks, setup +31.0 ps, hold +12.7 ps).
* `llc_slice` gave SIGNOFF FAIL on `levels` alone, because the bank's report said FAIL. Its 27
  other checks passed, the static drop among them (1.88%, against 2%, with the new top grid).

The run took 155 minutes, and `runs/signoff-final.rst` records its steps, their times and every
failure. The figures below come from it unless a row says otherwise; `runs/signoff.csv` holds
what the sign-off command recorded, and `runs/excerpts/` the reports' last lines.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS (0.63 V, 100 C), setup | 1.111 ns, 35 ps uncertainty, 5% OCV | slack +32.9 ps bank (+31.0 with its ECO), +41.7 ps control, +107.3 ps top on the partitions' views, +58.8 ps flat | sign-off `slack` of each level, `make flat-timing` |
| Hold at FF | met, 8 ps uncertainty | -0.28 ps bank (+12.7 with its ECO), +9.3 ps control, +9.0 ps top, +9.3 ps flat | sign-off `slack`, `make flat-timing` |
| Modes | func, mbist, shift | all three at SS, TT and FF on each level, and flat at SS and FF; the bank's one miss is in every mode | sign-off `slack`, `make flat-timing` |
| Hit latency | at most 10 cycles | 9 | bench `workload` |
| Read bandwidth | 32 bytes a cycle (28.8 GB/s) | 32 | bench `workload` |
| BIST | all 77 macros, at most 20 active, under 20,000 cycles | 77 macros, 16 or 13 active, 10,931 cycles; a fault in one macro of every bank, and in every macro, is found in exactly the listed macros' bits, on the RTL and on the routed netlists of every level | bench `mbist`, `mbist_fault`; `make check-bist-netlist` |
| Scan chains | at most 400 flops, each within its partition | bank 16 of at most 234, control 10 of at most 308, top 16 of at most 316; all 90 chains shift on the routed netlists | `make check-targets`, `check-scan-shift-routed` |
| Skew at port registers | sign-off's `clocks` bound; the own check holds them within the 35 ps setup uncertainty | sign-off 14.5 ps bank, 4.1 ps control, 43.9 ps top, all within its bound; own check bank 15.5 ps and control 4.6 ps, but the top's ring registers stand up to 45.7 ps from the mean (open) | sign-off `clocks`, `make check-port-skew` |
| SLVT share | at most 32% of cells | 10.8% bank, 0.1% control, 13.4% top, 10.1% over all levels | `make check-targets` |
| Utilization | bank 54%, control 52% | 54.7% and 53.4% | sign-off `placement` |
| Plain channels | at most 12 um | 10.26 um | `make check-targets` |
| Outline | at most 294,000 um2 | 565.056 x 515.16 um, 291,094 um2 | sign-off `goals` |
| Static IR drop | 1% in a partition, 2% in the top | bank 0.64%, control 0.56%, top 1.76% on VDD and 1.88% on VSS; the own check of the top reads 11.50 and 12.20 mV (1.64% and 1.74%) at the workload and at most 6.94 mV in a BIST session | sign-off `ir`; own check `make check-session-ir` |
| Cells | about 119,000 and 77 macros | 132,526 after routing and repair (4 x 23,605, 14,529 and 23,577), 95,842 synthesized; the plan now sizes the slice at about 131,500 | `make report-cells`, `doc/plan.rst` |
| Router violations, LVS, DRC | none, no class beyond a stock block's | 0 at every level; LVS and DRC pass at every level | sign-off `routing`, `lvs`, `drc` |
| Coverage | 90% of lines and branches | bank 100% and 100%, control 99.1% and 98.6%, slice 99.5% and 99.2% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control logic | bank 30 and 18, control 29 and 19, slice 29 and 20 | sign-off `mutants` |

## State

Closed:

* the top's static drop, by design: a finer M7 grid of the top's own over the partitions lands on
  their M6 supply pins, M8 is as dense as its width limit allows, and three M9 straps stand under
  each bump pad (`runs/top-drop.rst`: 7.57% before, 1.76% and 1.88% after);
* the outline as a locked goal, and the lock copied unchanged (`signoff run ... --only lock`
  passes in the repository; the fresh clone had no lock beside it, so the run reported it N/A);
* the own drop check of the top now models the partitions as the sign-off analysis does, without
  making M6 ideal;
* the bench's expected BIST fail bits come from the interface's macro numbering, apart from the
  models' planting rule, and a disagreement between the two fails the run;
* three of the four partition budgets that the flat run overran (`runs/budgets.rst`);
* the landing checks in about eighteen minutes (below);
* hand-off: `make handoff` builds every level's views, and the budgets, integration and test
  documents are in `doc/`, each with its own check, seen to fail once on a bad input;
* the BIST, planted-fault and workload runs pass on the routed netlists of every level, flat,
  with zero delay (`make check-bist-netlist`, `doc/test.rst` says what that leaves unchecked);
* the RTL is frozen as of commit b3d474c, and nothing under `rtl/` changed since.

Open:

* one `make signoff` from a fresh clone with SIGNOFF PASS at every level. The run at b6c443a
  failed the bank (fixed by its ECO since) and, through `levels`, the top. The top laid out
  again on the ECO'd bank passed `levels`, but failed its own hold by 2.5 ps at FF on
  `ring_in_data[53]` and one slew by 8 ps at SS, which a timing ECO of the top would repair
  (`runs/signoff-final.rst`, and both stand in `signoff/pending`);
* `make check-budgets` fails on control's write buffer state, which uses 617.7 ps of its 570 ps at
  SS in the run's layout, while the flat path keeps 322 ps of slack. The top's repair put two
  inverters ahead of its AO331 in this layout;
* `make check-port-skew-llc_slice` fails: the top's ring output registers stand up to 38.4 ps
  (SS) and 45.7 ps (FF) from the mean clock arrival, against 35 ps;
* in the run, the drop checks of every level and the routed fault cases did not start, because of
  a syntax error in the drop script. Mended in c6aa984, they pass on the same build, and the
  top's fault case was mended in fa6eddf, after which it passes on the same build;
* the cell count is 11% over the planned 119,000. 180 tie cells on control's register-file
  write masks and about 400 repeaters in series could go, and the plan lists them.

Known weaknesses, not mended: the bank's grid step warns of missing M4 to M5 vias at macro stripe
edges (grid and drop checks pass); equivalence holds `scan_en` at 0, and at the top runs without
the clock-control rule, so the `clk` and `cfg_clk` crossings are not proved there; one core
reset synchronizer serves the whole die; the DRC deck runs on the windows that the sign-off
command draws, not on the whole die; the bench judges no output during scan shift and for the two
clock edges after it, since the port registers then carry chain data; the flow does not stop on a
negative hold slack of its own (the bank's -3.9 ps went on to sign-off); and the BIST runs on the
routed netlists have no delays.

The landing checks (`.ci/run`) gave 19 passed and 0 failed in a clean clone at d7006d4, in 1,079 s
of wall time at low priority beside a sign-off run (6,363 s of processor time); the partitions'
routing and the routed checks run in `make signoff`. On the run's build, `make check-faults` at
fa6eddf gives 11 of 11 fault cases caught.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | the SystemVerilog of every level, one module per file |
| `tb/`, `model/` | the self-checking slice testbench, its reference model, the macro models, and the Murphi protocol models |
| `doc/` | the interface specification, the implementation plan, port budgets, the integration notes, the test description, the design review and the protocol models' results |
| `flow/` | constraints by level and mode, and the floorplan, grid, pin, scan, clock and repair scripts of each level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | the sign-off configurations, the specification's limits and the pending list |
| `scripts/`, `tests/` | the project's own checks (floorplan and scan targets, scan shift, port register skew, drop of each BIST session, four-state run, budgets against flat timing, ring pins, BIST on the routed netlists, cell count) with their bad inputs, flat timing, the hand-off scripts, the layout pictures, and their inputs |
| `runs/` | the run table, a record of each run that decided something, the figures that sign-off records (`signoff.csv`, written by `signoff run --record`) and excerpts of the sign-off reports |

## Building and checking

The tools the project needs are OpenROAD-flow-scripts with the ASAP7 platform, the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, Verilator, KLayout, and the
installed sign-off command `signoff`, which is the project's sign-off. `rumur` (Debian package)
runs the protocol models.

| Command | Does |
|---|---|
| `.ci/run` | the landing checks in five lanes: lock, design, bench and coverage at every level, each level's mutants in a run of their own, the top synthesized with its partitions as black boxes, the bank through placement with the flow's own checks, equivalence, floorplan and scan targets, early sign-off of every level, and the own checks on bad inputs that need no routed level; it ends with each step's time and a pass and fail count |
| `make handoff-llc_bank handoff-llc_ctrl` | the partitions from RTL to GDS, netlist, LEF and Liberty views in `build/NAME/final/`; the bank's come from its timing ECO |
| `make gds-llc_slice` | the top on the partitions' views, with their GDS merged |
| `make handoff` | every level's views for chip integration in `build/handoff/NAME/` (GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, each mode's SDC, scan chains), the ring pin check and a manifest (`doc/integration.rst`) |
| `make signoff` | every level rebuilt and signed off whole with `--record`, the partitions side by side, then flat timing, the budgets, hand-off views and every own script with its fault cases; each step's time goes to `build/signoff_steps.txt` |
| `make flat-timing` | flat timing of every level's routed netlist and parasitics, in each mode at SS and FF |
| `make model` | the two Murphi models (outside CI) |

`build/` is a working folder and is never committed.
