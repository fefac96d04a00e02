# Slice top synthesized with llc_bank and llc_ctrl as black boxes, for the
# landing checks, which route no partition and so have no views for the
# top's own synthesis. The netlist goes to build/ci/, apart from the flow's.

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOOLS_DIR)/..)
THREADS ?= 4

BLACKBOX_WORK = $(PROJECT_DIR)/build/ci/llc_slice-blackbox
BLACKBOX_NETLIST = $(BLACKBOX_WORK)/synth.v

ifeq ($(DESIGN_CONFIG),)

.PHONY: synth-llc_slice-blackbox
synth-llc_slice-blackbox:
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(TOOLS_DIR)/blackbox.mk \
	  DESIGN_CONFIG=$(PROJECT_DIR)/flow/llc_slice/config.mk \
	  WORK_HOME=$(BLACKBOX_WORK) \
	  NUM_CORES=$(THREADS) \
	  $(BLACKBOX_NETLIST)

else

# Inputs
# The partitions' views leave the libraries and abstracts that synth.tcl
# reads, and their RTL gives the ports of the boxes.
export BLACKBOXES = llc_bank llc_ctrl
BOX_SOURCES = $(patsubst %,$(PROJECT_DIR)/rtl/%.sv,$(BLACKBOXES))
PARTITION_VIEWS = $(BANK_VIEWS)/% $(CTRL_VIEWS)/%

export SLOW_LIB_FILES := $(filter-out $(PARTITION_VIEWS),$(SLOW_LIB_FILES))
export ADDITIONAL_LEFS := $(filter-out $(PARTITION_VIEWS),$(ADDITIONAL_LEFS))
export VERILOG_FILES := $(VERILOG_FILES) $(BOX_SOURCES)

# Synthesis
$(BLACKBOX_NETLIST): $(VERILOG_FILES) $(SDC_FILE) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/synth_blackbox.tcl $(DESIGN_CONFIG)
	mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	gatesyn $(TOOLS_DIR)/synth_blackbox.tcl $@ > $(LOG_DIR)/1_1_netlist.log 2>&1 || { tail -20 $(LOG_DIR)/1_1_netlist.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(LOG_DIR)/1_1_netlist.log || true

endif
