# Bungoma-LLC

Bungoma-LLC is one slice of the inclusive last-level cache of a 32-core server processor, built
in the ASAP7 PDK for 0.9 GHz at the slow corner. A slice holds 256 KB in 16 ways of 64-byte lines
over four address-interleaved banks, replaces with two-level eviction priority over NRU, trains a
PC-indexed locality predictor, and carries its own memory BIST over all 77 SRAM macros and scan.
The design is hardened as four copies of a bank partition (`llc_bank`), one control partition
(`llc_ctrl`) and the top (`llc_slice`), which also passes the neighbouring slices' ring through in
exactly two cycles.

![Routed slice, signal metals M3, M4 and M7](doc/figures/slice_layout.png)

The picture is the routed top with the partitions' layouts merged (the top's routed GDS at commit 7e6b1ca,
drawn by `scripts/layout_picture.py`). The four banks stand in a row with their data macros in four
columns, control sits at the south centre, and the query, register and BIST paths climb the
channel between the second and third bank to the north band.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS (0.63 V, 100 C), setup | 1.111 ns, 35 ps uncertainty, 5% OCV | slack +19.0 ps bank, +45 ps control, +73 ps top on the partitions' views | sign-off `slack` of each level |
| Hold at FF | met, 8 ps uncertainty | +5.5 ps bank, +12 ps control, +10.6 ps top | sign-off `slack` |
| Modes | func, mbist, shift | all three timed at SS, TT and FF on each level | sign-off `slack` |
| Hit latency | at most 10 cycles | 9 | bench `workload` |
| Read bandwidth | 32 bytes a cycle (28.8 GB/s) | 32 | bench `workload` |
| BIST | all 77 macros, at most 20 active, under 20,000 cycles | 77 macros, 16 or 13 active, 10,931 cycles; a planted fault is found | bench `mbist`, `mbist_fault` |
| Scan chains | at most 400 flops, each within its partition | bank 16 of 232 to 235, control 10 of 307 to 308, top 16 of 28 to 316 | `make check-floorplan`, `check-scan-shift` |
| SLVT share | at most 32% of cells | 6.4% bank, 0.4% control, 5.6% slice | `make check-targets` (after the clock tree) |
| Utilization | bank 54%, control 52% | 54.0% and 52.8% placed | `make check-floorplan` |
| Plain channels | at most 12 um | 10.31 um | `make check-floorplan-llc_slice` |
| Outline | 1.1 wide by 1 tall | 565.1 x 515.2 um | top floorplan |
| Static IR drop | 1% in a partition, 2% in the top | control 0.56% (VDD), 0.52% (VSS); bank passes | sign-off `ir` |
| Cells | about 119,000 and 77 macros | 116,917 placed without taps (98,130 synthesized) | first placement |
| Router violations, LVS | none | 0 in both partitions; LVS passes in both | sign-off `routing`, `lvs` |


The partition figures come from their whole sign-off runs at commit aea3f84 and control's drop
fix at 5088242, the top's timing from a `slack,clocks,electrical` run at 0db3b30 (before the
partitions were resized), and the bench figures from the landing checks at 98b087d. The records
in `runs/` say which run gave which number.

## State

Nothing is signed off yet: no level has reached SIGNOFF PASS.

Closed:

* the specification (`doc/interface.rst`), the plan (`doc/plan.rst`) with the port budgets, and
  the design review with both reviews' cases (`doc/design_review.rst`);
* the two protocol models, which pass (`make model`, `doc/model.rst`);
* the full RTL of every level, and the slice testbench with its reference model, whose nine runs
  pass on the RTL and, in both partitions' gate-level runs, on their netlists;
* mutants at the top and in the bank (above both bars), and coverage of both partitions in
  their whole runs;
* both partitions routed to GDS with their views, clean in routing, LVS, slack, clocks and
  electrical checks at every corner and mode;
* the top routed on the partitions' views with its GDS merged, clean in slack, clocks and
  electrical checks;
* the landing checks in `.ci/run`.

Open, each with its figure in `signoff/pending`:

* mutants of the control partition's own draw: 25 of 30 caught, against 26;
* the figures record (`runs/signoff.csv`), which waits for a passing whole run;
* the whole sign-off of the top, flat timing across the levels, the scan shift on routed
  netlists and the static drop of each BIST session, which were not finished in this round;
* the RTL is not frozen yet.

Weaknesses that are known and not mended: the bank's fast-corner hold margin is only 5.5 ps;
the bank's grid step warns of 436 missing M4 to M5 vias at macro stripe edges (grid and drop
checks pass); the scan shift simulation has run only on netlists before the clock tree;
equivalence holds `scan_en` at 0, and at the top runs without the clock-control rule, so the
`clk` and `cfg_clk` crossings are not proved there; one core reset synchronizer serves the whole
die; and the top's timing figure above predates the partitions' resizing.


## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | the SystemVerilog of every level, one module per file |
| `tb/`, `model/` | the self-checking slice testbench, its reference model, the macro models, and the Murphi protocol models |
| `doc/` | the interface specification, the implementation plan, port budgets, the design review and the protocol models' results |
| `flow/` | constraints by level and mode, and the floorplan, grid, pin, scan, clock and repair scripts of each level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `signoff/` | the sign-off configurations, the specification's limits and the pending list |
| `scripts/`, `tests/` | the project's own checks (floorplan and scan targets, scan shift, four-state run, targets table), flat timing, and their inputs |
| `runs/` | the run table and a record of each run that decided something |

## Building and checking

The tools the project needs are OpenROAD-flow-scripts with the ASAP7 platform, the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, Verilator, KLayout, and the
installed sign-off command `signoff`, which is the project's sign-off. `rumur` (Debian package)
runs the protocol models.

| Command | Does |
|---|---|
| `.ci/run` | the landing checks: lock, design, bench and mutants at every level, the bank through placement with the flow's own checks, equivalence, floorplan targets, both partitions to their views, early sign-off of every level, and the own checks on bad inputs; it ends with a pass and fail count |
| `make handoff-llc_bank handoff-llc_ctrl` | the partitions from RTL to GDS, netlist, LEF and Liberty views in `build/NAME/final/` |
| `make gds-llc_slice` | the top on the partitions' views, with their GDS merged |
| `make signoff` | every level rebuilt and signed off, with the own scripts |
| `make model` | the two Murphi models (outside CI) |

`build/` is a working folder and is never committed.
