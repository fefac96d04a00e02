# Bungoma-LLC

Bungoma-LLC is one slice of the inclusive last-level cache of a 32-core server processor, built
in the ASAP7 PDK for 0.9 GHz at the slow corner. A slice holds 256 KB in 16 ways of 64-byte lines
over four address-interleaved banks, replaces with two-level eviction priority over NRU, trains a
PC-indexed locality predictor, and carries its own memory BIST over all 77 SRAM macros and scan.
The design is hardened as four copies of a bank partition (`llc_bank`), one control partition
(`llc_ctrl`) and the top (`llc_slice`), which also passes the neighbouring slices' ring through in
exactly two cycles.

![Routed slice: partitions, macros, cell areas and the top's signal wires](doc/figures/slice_layout.png)

The routed slice of the `make signoff` run at commit 837fa78, drawn from the levels' DEFs by
`make layout-pictures`: partitions light grey, macros blue, standard-cell areas sand, and the
top's signal wires on M2 to M7, with the supply grid left out. The four banks stand in a row with
their data macros in four columns, control sits at the south centre, and the query, register and
BIST paths climb the channel between the second and third bank to the north band. Larger
pictures of the slice, a bank and control are in `doc/figures/`.

## Release 1.3

Release 1.3 is the `make signoff` run at commit 837fa78, from a fresh clone with `build/` empty:
the routed databases of every level that it built, and the views of its `make handoff` step. It
gave **SIGNOFF PASS at all three levels**, and **every own script passed**, its fault cases among
them; `make signoff` exited 0:

* `llc_bank`: SIGNOFF PASS, 26 checks (setup +30.8 ps, hold +12.7 ps);
* `llc_ctrl`: SIGNOFF PASS, 26 checks (setup +41.2 ps, hold +11.1 ps);
* `llc_slice`: SIGNOFF PASS, 28 checks (setup +22.7 ps, hold +17.3 ps on the partitions' views;
  drop 1.76% on VDD and 1.88% on VSS against 2%; die 291,094 um2 against 294,000).

The run took 135 minutes, and `runs/signoff-837fa78.rst` records its steps, their times and the
figures. The figures below come from it unless a row says otherwise; `runs/signoff.csv` holds
what the sign-off command recorded, and `runs/excerpts/837fa78/` the reports' verdict lines. The
levels' DEFs and netlists are byte for byte those of release 1.2 (the run at c257ecf,
`runs/signoff-c257ecf.rst`), and their GDS files differ from it only in header dates. That run's
only failure was the budget check's fault case on its own stale bad input (fixed in 12d3a12); in
this run the case caught its spoiled budget.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS (0.63 V, 100 C), setup | 1.111 ns, 35 ps uncertainty, 5% OCV | slack +30.8 ps bank, +41.2 ps control, +22.7 ps top on the partitions' views, +20.7 ps flat | sign-off `slack` of each level, `make flat-timing` |
| Hold at FF | met, 8 ps uncertainty | +12.7 ps bank, +11.1 ps control, +17.3 ps top, +11.7 ps flat | sign-off `slack`, `make flat-timing` |
| Modes | func, mbist, shift | all three at SS, TT and FF on each level, and flat at SS and FF | sign-off `slack`, `make flat-timing` |
| Hit latency | at most 10 cycles | 9 | bench `workload` |
| Read bandwidth | 32 bytes a cycle (28.8 GB/s) | 32 | bench `workload` |
| BIST | all 77 macros, at most 20 active, under 20,000 cycles | 77 macros, 16 or 13 active, 10,931 cycles; a fault in one macro of every bank, and in every macro, is found in exactly the listed macros' bits, on the RTL and on the routed netlists of every level | bench `mbist`, `mbist_fault`; `make check-bist-netlist` |
| Scan chains | at most 400 flops, each within its partition | bank 16 of at most 234, control 10 of at most 308, top 16 of at most 316; all 90 chains shift on the routed netlists | `make check-targets`, `check-scan-shift-routed` |
| Skew at port registers | sign-off's `clocks` bound; the own check holds them within the 35 ps setup uncertainty | sign-off 13.6 ps bank, 4.5 ps control, 25.7 ps top at SS, all within its 55.6 ps; own check: bank +14.3/+15.5 ps, control -5.2/-5.4 ps, top +24.5/+33.0 ps (SS/FF), all within 35 ps | sign-off `clocks`, `make check-port-skew` |
| Partition budgets | the top keeps to its share of each path (`doc/budgets.rst`) | every group within its budget in every mode; least margins 13.8 ps setup (bank `scan_out*`) and 18.0 ps hold (bank write bus) | `make check-budgets` |
| SLVT share | at most 32% of cells | 10.4% bank, 0.1% control, 18.4% top, 10.8% over all levels | `make check-targets` |
| Utilization | bank 54%, control 52% | 54.4% and 53.2% | `make check-targets` |
| Plain channels | at most 12 um | 10.26 um | `make check-targets` |
| Outline | at most 294,000 um2 | 565.056 x 515.16 um, 291,094 um2 | sign-off `goals` |
| Static IR drop | 1% in a partition, 2% in the top | bank 0.64%, control 0.56%, top 1.76% on VDD and 1.88% on VSS; the own check of the top reads 11.50 and 12.20 mV (1.64% and 1.74%) at the workload and at most 6.86 mV in a BIST session | sign-off `ir`; own check `make check-session-ir` |
| Cells | about 119,000 and 77 macros | 136,488 after routing and the timing ECOs (4 x 24,086, 14,623 and 25,521), 96,013 synthesized; 5,623 of the top's cells are hold buffers (below) | `make report-cells`, `make report-hold`, `doc/plan.rst` |
| Router violations, LVS, DRC | none, no class beyond a stock block's | 0 at every level; LVS and DRC pass at every level (DRC on the windows that sign-off draws: 593 of the top's 2,964) | sign-off `routing`, `lvs`, `drc` |
| Coverage | 90% of lines and branches | bank 100% and 100%, control 99.1% and 98.6%, slice 99.5% and 99.2% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control logic | bank 30 and 18, control 29 and 19, slice 29 and 20 | sign-off `mutants` |

## State

Closed:

* SIGNOFF PASS at every level in one `make signoff` from a fresh clone (837fa78), with the
  outline within its locked goal, and every own script and fault case passing in the same run;
  `signoff/pending` holds one row, the cell count (Open, below);
* the partition budgets: the top lays out on budget views of the partitions
  (`scripts/budget_view.py`), keeps the buffers that the flow put on its ports, and its ECO keeps
  10 ps of setup margin; in the run every group keeps its share (`doc/budgets.rst`), and the
  pending row `own:check-budgets` is gone;
* the top's hold and slew, by a scripted timing ECO of the routed top (`runs/top-eco.rst`),
  which keeps each level's barred cells, bounds signal wires at 150 um and repairs slew with
  `scan_en` free; each level's hand-off stops on a negative slack in the flow's own timing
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
* the cell count, told once: `doc/plan.rst` gives one table by level and stage from the run, the
  top's growth by kind and by bus, where each of its 5,623 hold buffers stands and why
  (`make report-hold`), and a corrected planned size of about 135,600 cells;
* the RTL is frozen as of commit b3d474c, and nothing under `rtl/` changed since.

Open:

* the cell count (pending row `own:report-cells`): the cells that the function does not need are
  counted but not removed: 180 tie cells in
  control and 755 pairs of repeaters that do the work of one cell (`doc/plan.rst`). Removing them
  needs the levels laid out and signed off again. The slice stays 15% over the planned 119,000
  (136,488 cells); most of the excess is the top's buffers on the buses that cross its 565 um die
  and its hold buffers, 3,313 of which stand behind input ports whose minimum delay is 0 at the
  budget's reference clock.

Known weaknesses, not mended: the bank's grid step warns of missing M4 to M5 vias at macro stripe
edges (grid and drop checks pass); equivalence holds `scan_en` at 0, and at the top runs without
the clock-control rule, so the `clk` and `cfg_clk` crossings are not proved there; one core
reset synchronizer serves the whole die; the DRC deck runs on the windows that the sign-off
command draws, not on the whole die; the bench judges no output during scan shift and for the two
clock edges after it, since the port registers then carry chain data; the BIST runs on the
routed netlists have no delays. Thin margins: the top's flow slack on the budget views is +0.2 ps
(the hand-off stops below 0), its setup slack on the real views +22.7 ps, and its furthest port
register at FF stands 33.0 ps from the mean, 2 ps inside the own check's 35 ps. The top ECO's
20 ps hold target yields to its 10 ps setup margin where setup blocks it (+19.5 ps of hold in the
flow, +17.3 ps in sign-off). The budget view moves every arc of a port by the port's worst
slack, and the partitions' view lists are written twice (`flow/llc_slice/config.mk` and
`llc_slice.mk`). The budget check's fault case takes its spoiled budget from the check's own
table of the real run, so it shows that the check compares use against budget, not that the use
it measures is right; the hold trace's slack without a path's hold buffers subtracts their delay
and leaves out the load and wire that they change.

The landing checks (`.ci/run`) gave 20 passed and 0 failed in a clean clone at d522b4d with an
empty HOME, in 677 s of wall time (6,112 s of processor time), alone on the machine; at 56b665d
and 8d46848 they gave the same in 699 s and 719 s. The
partitions' routing and the routed checks run in `make signoff`. In the run at 837fa78,
`make check-faults` caught 12 of 12 fault cases on the run's build.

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
