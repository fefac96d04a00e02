# The project's own checks, beside the sign-off command's

CHECK_LEVELS = llc_bank llc_ctrl llc_slice
PARTITIONS = llc_bank llc_ctrl
TARGET_LEVELS ?= $(PARTITIONS)

.PHONY: check-floorplan check-scan-shift check-xcheck check-targets check-faults check-faults-placed
.PHONY: $(addprefix check-floorplan-,$(CHECK_LEVELS)) $(addprefix check-scan-shift-,$(CHECK_LEVELS))
.PHONY: check-session-ir check-session-ir-faults check-port-skew check-scan-shift-routed
.PHONY: $(addprefix check-session-ir-,$(CHECK_LEVELS)) $(addprefix check-port-skew-,$(CHECK_LEVELS))
.PHONY: $(addprefix check-scan-shift-routed-,$(CHECK_LEVELS))
.PHONY: check-budgets check-budgets-faults check-budget-view-faults budget-tables
.PHONY: check-ring-pins check-ring-pins-faults ring-pin-table
.PHONY: check-bist-netlist check-bist-netlist-faults test-tables check-test-tables check-test-tables-faults

# Floorplan and scan targets of the placed partitions. The top has its own
# target, for when it is placed on the partitions' real abstracts.
check-floorplan: $(addprefix check-floorplan-,$(PARTITIONS))

$(addprefix check-floorplan-,$(CHECK_LEVELS)): check-floorplan-%:
	python3 scripts/check_floorplan.py $*

# Scan shift through every chain of the placed netlists
check-scan-shift: $(addprefix check-scan-shift-,$(PARTITIONS))

$(addprefix check-scan-shift-,$(CHECK_LEVELS)): check-scan-shift-%:
	python3 scripts/scan_shift.py $*

# Scan shift through every chain of the routed netlists that the levels
# hand off, the top with its partitions at the ends of their chains
check-scan-shift-routed: $(addprefix check-scan-shift-routed-,$(CHECK_LEVELS))

$(addprefix check-scan-shift-routed-,$(CHECK_LEVELS)): check-scan-shift-routed-%:
	python3 scripts/scan_shift.py $* --routed

# Static drop of each routed level in every BIST session, and of the top
# at the workload's power too. The top takes each partition's session power
# from that partition's own run, and its workload power from the partition's
# sign-off run (or POWER, such as POWER="llc_bank=97.4 llc_ctrl=34.3").
check-session-ir: $(addprefix check-session-ir-,$(CHECK_LEVELS))

$(addprefix check-session-ir-,$(CHECK_LEVELS)): check-session-ir-%:
	python3 scripts/session_ir.py $* $(addprefix --power ,$(POWER))

check-session-ir-llc_slice: check-session-ir-llc_bank check-session-ir-llc_ctrl

# The top's drop check on a bad copy of its layout, apart from check-faults
# because only a routed top can be spoiled
check-session-ir-faults:
	python3 tests/checks/faults.py --top

# Clock arrival at the port registers of each routed level, slow and fast
check-port-skew: $(addprefix check-port-skew-,$(CHECK_LEVELS))

$(addprefix check-port-skew-,$(CHECK_LEVELS)): check-port-skew-%:
	python3 scripts/port_skew.py $*

# The bench's BIST, planted-fault and workload runs on the routed netlists of
# every level together, flat, with no delays
BIST_NETLIST_OUT ?= build/bist_netlist

check-bist-netlist:
	python3 scripts/bist_netlist.py --out $(BIST_NETLIST_OUT)

# The same runs on a bank netlist with one fail bit tied high, apart from
# check-faults because only a routed top can run them
check-bist-netlist-faults:
	python3 tests/checks/faults.py --bist

# Result bit and scan chain tables of the test description, from the routed
# netlists and chain files
test-tables:
	python3 scripts/bist_scan_tables.py

check-test-tables:
	python3 scripts/bist_scan_tables.py --check

# The same on a copy of the routed top with one lockup latch moved to
# another clock branch
check-test-tables-faults:
	python3 tests/scan/lockup_fault.py

# Port budgets of the partitions against the flat timing at their pins, from
# make flat-timing and make flat-ports in FLAT_REPORTS
check-budgets:
	python3 scripts/check_budgets.py --reports $(FLAT_REPORTS)

# The same on a bank constraints copy with the command bus budget cut, apart
# from check-faults because only routed levels give flat timing
check-budgets-faults:
	python3 tests/checks/faults.py --budgets $(FLAT_REPORTS)

# The budget view on a small made-up view and slack table, good and spoiled
check-budget-view-faults:
	python3 tests/checks/budget_view_faults.py

# The budget tables of the budgets document, from the same reports
budget-tables:
	python3 scripts/budget_tables.py --reports $(FLAT_REPORTS) $(if $(BUDGET_RUN),--run "$(BUDGET_RUN)")

# No unknown control output of the slice RTL after reset
check-xcheck:
	scripts/xcheck.sh

# Targets table over the partitions, and the top once it is placed
check-targets:
	python3 scripts/check_targets.py $(TARGET_LEVELS)

# Every check above on a bad copy of its input, where it must fail
check-faults:
	python3 tests/checks/faults.py

# The same but for the cases that read a routed level, for the landing
# checks, which place the bank alone
check-faults-placed:
	python3 tests/checks/faults.py --placed

# Ring pins of the slice's abstract: each ring_in bit on the west edge at the
# height and on the layer of its ring_out bit on the east edge
RING_LEF ?= $(HANDOFF_OUT)/llc_slice/llc_slice.lef

check-ring-pins:
	python3 scripts/ring_pins.py $(RING_LEF)

check-ring-pins-faults:
	python3 tests/checks/faults.py --ring $(RING_LEF)

# The pin table of the integration notes, from the same abstract
ring-pin-table:
	python3 scripts/ring_pins.py $(RING_LEF) --table doc/integration.rst --source build/handoff/llc_slice/llc_slice.lef

# Cells of every level by stage and kind, from the flow's netlists and DEFs.
# CELLS_TABLES=DIR also writes the plan's short tables there.
.PHONY: report-cells check-cell-count-faults
report-cells:
	python3 scripts/cell_count.py $(if $(CELLS_TABLES),--rst $(CELLS_TABLES))

# The cell count on a small made-up build, whole and with each fault
check-cell-count-faults:
	python3 tests/checks/cell_count_faults.py

# Where the top's hold buffers stand, by the paths that they serve, on sign-off's
# parasitics and the partitions' real views: a report for the plan, not a check.
# HOLD_TABLES=DIR also writes its tables there.
# Recovery and removal at the reset synchronizers, and the core reset's
# release, at every level, mode and corner, on sign-off's parasitics
.PHONY: report-reset
report-reset:
	python3 scripts/reset_timing.py

# Excerpts of a whole run's logs for runs/excerpts/RUN, from its build
# folder (RUN_BUILD, build by default)
.PHONY: run-excerpts
run-excerpts:
	python3 scripts/run_excerpts.py $(or $(RUN_BUILD),build) $(RUN)

.PHONY: report-hold check-hold-trace-faults
report-hold:
	python3 scripts/hold_trace.py llc_slice $(if $(HOLD_TABLES),--rst $(HOLD_TABLES))

# The hold trace's report reader on small made-up reports, whole and cut
check-hold-trace-faults:
	python3 tests/checks/hold_trace_faults.py

# Pictures of the routed levels from their DEFs, supply wires left out: the
# README's small one of the slice and larger ones of every level
FIGURES = doc/figures
picture = klayout -zz -r scripts/layout_picture.py -rd level=$(1) -rd png=$(FIGURES)/$(2) -rd width=$(3)
.PHONY: layout-pictures
layout-pictures:
	$(call picture,llc_slice,slice_layout.png,900)
	$(call picture,llc_slice,slice_layout_large.png,2400)
	$(call picture,llc_bank,bank_layout.png,1400)
	$(call picture,llc_ctrl,control_layout.png,1600)
