# Equivalence of each level's netlists to the RTL

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOOLS_DIR)/..)
THREADS ?= 4
STAGE ?= 3_place
EQUIVALENCE_BUDGET ?= 1800

ifeq ($(DESIGN_CONFIG),)

# Levels
# The check runs inside the flow's make so that it reads the level's own
# sources, libraries and results. It names no flow output as a
# prerequisite, so nothing of the flow is rebuilt from here.
EQUIVALENCE_LEVELS = llc_bank llc_ctrl llc_slice

.PHONY: $(addprefix equivalence-,$(EQUIVALENCE_LEVELS))
$(addprefix equivalence-,$(EQUIVALENCE_LEVELS)): equivalence-%:
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(TOOLS_DIR)/equivalence.mk \
	  DESIGN_CONFIG=$(PROJECT_DIR)/flow/$*/config.mk \
	  WORK_HOME=$(PROJECT_DIR)/build/$* \
	  STAGE=$(STAGE) $(if $(NETLIST_FILE),NETLIST_FILE=$(abspath $(NETLIST_FILE))) \
	  THREADS=$(THREADS) EQUIVALENCE_BUDGET=$(EQUIVALENCE_BUDGET) \
	  equivalence

else

# Netlist under test
# STAGE names a database of the flow's results, or 1_synth for the
# synthesized netlist, or final for the handoff netlist. A netlist that the
# flow wrote itself (6_final.v) is taken before its database, and
# NETLIST_FILE before any stage.
ifneq ($(NETLIST_FILE),)
NETLIST_SOURCE = $(NETLIST_FILE)
CHECK_NAME = $(basename $(notdir $(NETLIST_FILE)))
else ifeq ($(STAGE),final)
NETLIST_SOURCE = $(WORK_HOME)/final/final.v
else ifeq ($(STAGE),1_synth)
NETLIST_SOURCE = $(RESULTS_DIR)/1_2_yosys.v
else ifneq ($(wildcard $(RESULTS_DIR)/$(STAGE).v),)
NETLIST_SOURCE = $(RESULTS_DIR)/$(STAGE).v
else
NETLIST_SOURCE = $(RESULTS_DIR)/$(STAGE).odb
endif
CHECK_NAME ?= $(STAGE)

# eqcheck refuses a path through a symbolic link, and build is one, so the
# check runs in the resolved folder with its inputs one folder below.
CHECK_DIR := $(shell realpath -m $(WORK_HOME)/../eqcheck/$(DESIGN_NAME)/$(CHECK_NAME))
INPUT_DIR = $(CHECK_DIR)/inputs

# The top compares the hardened partitions at their pins, with the ports of
# their RTL. The partitions compare their macros at the pins of the macros'
# Liberty views.
ifeq ($(DESIGN_NAME),llc_slice)
BOXES = llc_bank llc_ctrl
LIBRARIES = $(WC_NLDM_LIB_FILES)
else
LIBRARIES = $(SLOW_LIB_FILES)
endif
BOX_SOURCES = $(patsubst %,$(PROJECT_DIR)/rtl/%.sv,$(BOXES))

CLOCKS := $(shell sed -n 's/^create_clock.*get_ports  *\([A-Za-z0-9_]*\).*/\1/p' $(SDC_FILE))

.PHONY: equivalence
equivalence: $(INPUT_DIR)/reference.v $(INPUT_DIR)/netlist.v

# Reference
$(INPUT_DIR)/reference.v: $(VERILOG_FILES) $(BOX_SOURCES) $(TOOLS_DIR)/equivalence.mk
	mkdir -p $(INPUT_DIR)
	gatesyn ref --top $(DESIGN_NAME) $(addprefix --lib ,$(LIBRARIES)) $(addprefix --blackbox ,$(BOXES)) \
	  --remove-port scan_out --findings $(INPUT_DIR)/findings.txt --threads $(THREADS) \
	  -o $@ $(VERILOG_FILES) $(BOX_SOURCES) > $(CHECK_DIR)/reference.log 2>&1 || { tail -20 $(CHECK_DIR)/reference.log; exit 1; }
	grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' $(INPUT_DIR)/findings.txt || true

# Netlist copy
# The flow's file is copied first, since the flow may be writing it while
# we read. An unchanged copy keeps its date, so nothing after it reruns.
.PHONY: FORCE
FORCE:

ifeq ($(suffix $(NETLIST_SOURCE)),.odb)
$(INPUT_DIR)/layout.odb: FORCE
	test -f $(NETLIST_SOURCE) || { echo "no database for $(DESIGN_NAME) at $(NETLIST_SOURCE)"; exit 1; }
	mkdir -p $(INPUT_DIR)
	cmp -s $(NETLIST_SOURCE) $@ || cp -p $(NETLIST_SOURCE) $@

$(INPUT_DIR)/netlist_full.v: $(INPUT_DIR)/layout.odb
	LAYOUT_IN=$< NETLIST_OUT=$@ laypnr -no_splash -exit $(TOOLS_DIR)/write_netlist.tcl > $(CHECK_DIR)/netlist.log 2>&1 || { tail -20 $(CHECK_DIR)/netlist.log; exit 1; }
else
$(INPUT_DIR)/netlist_full.v: FORCE
	test -f $(NETLIST_SOURCE) || { echo "no netlist for $(DESIGN_NAME) at $(NETLIST_SOURCE)"; exit 1; }
	mkdir -p $(INPUT_DIR)
	cmp -s $(NETLIST_SOURCE) $@ || cp -p $(NETLIST_SOURCE) $@
endif

# The stitched chains drive scan_out, which the RTL ties low. The port goes
# from both designs, and its nets stay behind as plain wires.
$(INPUT_DIR)/netlist.v: $(INPUT_DIR)/netlist_full.v
	perl -0pe 's/(\bmodule\s+\w+\s*\([^;]*?)\s*\bscan_out\s*,/$$1/; s/,\s*scan_out\s*\)\s*;/);/; s/^(\s*)output(\s*\[[^\]]*\])?\s+scan_out\s*;/$$1wire$$2 scan_out;/m' $< > $@
	! grep -qE '^\s*output\b.*\bscan_out\b' $@

# Job
# scan_en is held at 0, where the scan flops act as the RTL's registers.
comma := ,
quoted_list = $(subst ' ','$(comma) ',$(patsubst %,'%',$(strip $(1))))

define JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$(DESIGN_NAME)'
verilog_design2_top: '$(DESIGN_NAME)'
liberty_files: [$(call quoted_list,$(LIBRARIES))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(call quoted_list,$(CLOCKS))]
constants: {scan_en: 0}
threads: $(THREADS)
budget_wall_s: $(EQUIVALENCE_BUDGET)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

# Run
# With more than one clock the guard against pulses on clocks and resets
# cannot decide, so it is turned off and the crossings are left to their
# own check. Only exit 0 passes: 1 is a difference, 2 no answer within
# the budget, and 3 to 5 a refused input or a failed run.
equivalence:
	test -n "$(CLOCKS)" || { echo "no clock port in $(SDC_FILE)"; exit 1; }
	$(file >$(CHECK_DIR)/job.yaml,$(JOB))
	$(if $(word 2,$(CLOCKS)),$(file >>$(CHECK_DIR)/job.yaml,control_rule: off))
	cd $(CHECK_DIR) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; \
	  grep -E 'diagnosis|Verdict' eqcheck.out | tail -12; \
	  echo "$(DESIGN_NAME) $(CHECK_NAME): eqcheck exit $$status, $(CHECK_DIR)/report.json"; \
	  exit $$status

endif
