# Bungoma-LLC

Bungoma-LLC is one slice of the inclusive last-level cache of a 32-core server processor, built
in the ASAP7 PDK for 0.9 GHz at the slow corner. A slice holds 256 KB in 16 ways of 64-byte lines
over four address-interleaved banks, replaces with two-level eviction priority over NRU, trains a
PC-indexed locality predictor, and carries its own memory BIST over all 77 SRAM macros and scan.
The design is hardened as four copies of a bank partition (`llc_bank`), one control partition
(`llc_ctrl`) and the top (`llc_slice`), which also passes the neighbouring slices' ring through in
exactly two cycles.

![Routed slice: partitions, macros, cell areas and the top's signal wires](doc/figures/slice_layout.png)

The routed slice of the `make signoff` run at commit 9a07903, drawn from the levels' DEFs by
`make layout-pictures`: partitions light grey, macros blue, standard-cell areas sand, and the
top's signal wires on M2 to M7, with the supply grid left out. The four banks stand in a row with
their data macros in four columns, control sits at the south centre, and the query, register and
BIST paths climb the channel between the second and third bank to the north band. Larger
pictures of the slice, a bank and control are in `doc/figures/`.

## Release 1.1

Release 1.1 is the `make signoff` run at commit 9a07903, from a fresh clone with `build/` empty:
the routed databases of every level that it built, and the views of its `make handoff` step.
It gave **SIGNOFF PASS at all three levels**:

* `llc_bank`: SIGNOFF PASS, 26 checks (setup +30.8 ps, hold +12.7 ps);
* `llc_ctrl`: SIGNOFF PASS, 26 checks (setup +41.2 ps, hold +11.1 ps);
* `llc_slice`: SIGNOFF PASS, 28 checks (setup +29.1 ps, hold +18.3 ps on the partitions' views;
  drop 1.76% on VDD and 1.88% on VSS against 2%; die 291,094 um2 against 294,000).

Two of the project's own scripts failed in that run, so the bar of one run in which every own
script passes is **not met**:

* `make check-budgets`: the top overruns five partition budgets while every flat path keeps
  slack (control's `ready` 557.2 ps of 400, the query outputs 699.8 of 680, the banks' responses
  856.6 of 790 and write bus 849.1 of 811 at SS, a bank scan output 2.8 ps of hold at FF). The top
  was laid out on the partitions' real views, so its repair used the time that they left over.
  The top now lays out on budget views of the partitions (e64c4db), and on the run's partitions
  the budget check then passes (`runs/budget-views.rst`); see State below.
* `make handoff`: the top's chain tracer stopped on a clock inverter (`CKINVDCx12`) that the
  repair put on a scan chain. Fixed in 949e864; the hand-off then passed on the same build.

The run took 162 minutes, and `runs/signoff-9a07903.rst` records its steps, their times, the
figures and both failures. The figures below come from it unless a row says otherwise;
`runs/signoff.csv` holds what the sign-off command recorded, and `runs/excerpts/` the reports'
verdict lines.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS (0.63 V, 100 C), setup | 1.111 ns, 35 ps uncertainty, 5% OCV | slack +30.8 ps bank, +41.2 ps control, +29.1 ps top on the partitions' views, +42.1 ps flat | sign-off `slack` of each level, `make flat-timing` |
| Hold at FF | met, 8 ps uncertainty | +12.7 ps bank, +11.1 ps control, +18.3 ps top, +11.7 ps flat | sign-off `slack`, `make flat-timing` |
| Modes | func, mbist, shift | all three at SS, TT and FF on each level, and flat at SS and FF | sign-off `slack`, `make flat-timing` |
| Hit latency | at most 10 cycles | 9 | bench `workload` |
| Read bandwidth | 32 bytes a cycle (28.8 GB/s) | 32 | bench `workload` |
| BIST | all 77 macros, at most 20 active, under 20,000 cycles | 77 macros, 16 or 13 active, 10,931 cycles; a fault in one macro of every bank, and in every macro, is found in exactly the listed macros' bits, on the RTL and on the routed netlists of every level | bench `mbist`, `mbist_fault`; `make check-bist-netlist` |
| Scan chains | at most 400 flops, each within its partition | bank 16 of at most 234, control 10 of at most 308, top 16 of at most 316; all 90 chains shift on the routed netlists | `make check-targets`, `check-scan-shift-routed` |
| Skew at port registers | sign-off's `clocks` bound; the own check holds them within the 35 ps setup uncertainty | sign-off 13.6 ps bank, 4.5 ps control, 16.4 ps top at SS, all within its 55.6 ps; own check: bank +14.3/+15.5 ps, control -5.2/-5.4 ps, top -20.1/+19.4 ps (SS/FF), all within 35 ps | sign-off `clocks`, `make check-port-skew` |
| Partition budgets | the top keeps to its share of each path (`doc/budgets.rst`) | five groups over (above); open | `make check-budgets` |
| SLVT share | at most 32% of cells | 10.4% bank, 0.1% control, 9.3% top, 9.1% over all levels | `make check-targets` |
| Utilization | bank 54%, control 52% | 54.4% and 53.2% | `make check-targets` |
| Plain channels | at most 12 um | 10.26 um | `make check-targets` |
| Outline | at most 294,000 um2 | 565.056 x 515.16 um, 291,094 um2 | sign-off `goals` |
| Static IR drop | 1% in a partition, 2% in the top | bank 0.64%, control 0.56%, top 1.76% on VDD and 1.88% on VSS; the own check of the top reads 11.50 and 12.20 mV (1.64% and 1.74%) at the workload and at most 6.86 mV in a BIST session | sign-off `ir`; own check `make check-session-ir` |
| Cells | about 119,000 and 77 macros | 140,185 after routing and the timing ECOs (4 x 24,086, 14,623 and 29,218), 96,008 synthesized; 9,482 of the top's cells are hold buffers (below) | `make report-cells`, `doc/plan.rst` |
| Router violations, LVS, DRC | none, no class beyond a stock block's | 0 at every level; LVS and DRC pass at every level (DRC on the windows that sign-off draws: 593 of the top's 2,964) | sign-off `routing`, `lvs`, `drc` |
| Coverage | 90% of lines and branches | bank 100% and 100%, control 99.1% and 98.6%, slice 99.5% and 99.2% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control logic | bank 30 and 18, control 29 and 19, slice 29 and 20 | sign-off `mutants` |

## State

Closed:

* SIGNOFF PASS at every level in one `make signoff` from a fresh clone (9a07903), with the
  outline within its locked goal;
* the top's hold and slew, by a scripted timing ECO of the routed top (`runs/top-eco.rst`),
  which keeps each level's barred cells, bounds signal wires at 150 um and repairs slew with
  `scan_en` free; each level's hand-off now stops on a negative slack in the flow's own timing
  report of the stage it hands off (`scripts/flow_slack.py`);
* the top's static drop, by design: a finer M7 grid of the top's own over the partitions lands on
  their M6 supply pins, M8 is as dense as its width limit allows, and three M9 straps stand under
  each bump pad (`runs/top-drop.rst`: 7.57% before, 1.76% and 1.88% after);
* port register skew: the own check passes at every level in the run;
* the outline as a locked goal, and the lock copied unchanged (`signoff run ... --only lock`
  passes in the repository; the fresh clone had no lock beside it, so the run reported it N/A);
* the own drop check of the top models the partitions as the sign-off analysis does;
* the bench's expected BIST fail bits come from the interface's macro numbering, apart from the
  models' planting rule, and a disagreement between the two fails the run;
* hand-off: `make handoff` builds every level's views, and the budgets, integration and test
  documents are in `doc/`, each with its own check, seen to fail once on a bad input;
* the BIST, planted-fault and workload runs pass on the routed netlists of every level, flat,
  with zero delay (`make check-bist-netlist`, `doc/test.rst` says what that leaves unchecked);
* the RTL is frozen as of commit b3d474c, and nothing under `rtl/` changed since.

Open:

* one `make signoff` in which every own script passes as well. In the run at 9a07903 the budget
  check and the hand-off failed (above). The hand-off's tracer is fixed (949e864). For the budgets,
  the top now lays out on budget views of the partitions (`scripts/budget_view.py`), keeps the
  buffers that the flow put on its ports, and its ECO keeps 10 ps of setup margin, to which its
  20 ps hold target now yields (the trial reads +19.5 ps of hold in the flow). Laid out so on
  the run's partitions, the top passes the budget check, flat timing (+20.7 ps, +11.7 ps), its port
  skew and drop checks, and 28 checks of its whole sign-off, `drc`, `lvs`, `ir` and `slack`
  (+22.7 ps, +17.3 ps) among them; only `record` failed there, since the new layout's cell area
  differs from the one recorded. It has 25,521 cells instead of 29,218
  (`runs/budget-views.rst`). Its flow slack on the budget views is only
  +0.2 ps and its port skew at FF 33.0 ps of 35. No `make signoff` has run with these changes, so
  HEAD is not the signed-off release;
* the cell count, 18% over the planned 119,000 in the run (140,185). The top held 9,482 hold
  buffers there, 6,666 of them on the write data, and their place on the write data's way in has
  not been traced; on the budget views it has 5,623. `doc/plan.rst` gives the table by level and
  stage and what could go.

Known weaknesses, not mended: the bank's grid step warns of missing M4 to M5 vias at macro stripe
edges (grid and drop checks pass); equivalence holds `scan_en` at 0, and at the top runs without
the clock-control rule, so the `clk` and `cfg_clk` crossings are not proved there; one core
reset synchronizer serves the whole die; the DRC deck runs on the windows that the sign-off
command draws, not on the whole die; the bench judges no output during scan shift and for the two
clock edges after it, since the port registers then carry chain data; the BIST runs on the
routed netlists have no delays; and the top's setup margin on the partitions' views is +29.1 ps.

The landing checks (`.ci/run`) gave 19 passed and 0 failed in a clean clone at e85f6ce with an
empty HOME, in 746 s of wall time (6,565 s of processor time), alone on the machine; at ad11ab6
they gave the same in 699 s. The partitions' routing and the routed checks run in `make signoff`. In the run at
9a07903, `make check-faults` caught 12 of 12 fault cases on the run's build.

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
| `make handoff-llc_bank handoff-llc_ctrl` | the partitions from RTL to GDS, netlist, LEF and Liberty views in `build/NAME/final/`, with the budget views that the top's layout reads; the bank's come from its timing ECO |
| `make gds-llc_slice` | the top on the partitions' budget views, with their GDS merged, to its timing ECO |
| `make handoff` | every level's views for chip integration in `build/handoff/NAME/` (GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, each mode's SDC, scan chains), the ring pin check and a manifest (`doc/integration.rst`) |
| `make signoff` | every level rebuilt and signed off whole with `--record`, the partitions side by side, then flat timing, the budgets, hand-off views and every own script with its fault cases; each step's time goes to `build/signoff_steps.txt` |
| `make flat-timing` | flat timing of every level's routed netlist and parasitics, in each mode at SS and FF |
| `make model` | the two Murphi models (outside CI) |

`build/` is a working folder and is never committed.
