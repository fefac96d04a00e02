# Tool commands of the project's own checks

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
THREADS ?= 4
SEED ?= 1

# Netlist of a layout database, LAYOUT_IN (.odb) to NETLIST_OUT (.v)
.PHONY: netlist
netlist:
	LAYOUT_IN=$(LAYOUT_IN) NETLIST_OUT=$(NETLIST_OUT) laypnr -no_splash -exit $(TOOLS_DIR)/write_netlist.tcl

# Four-state simulation of SIM_TOP from the file list SIM_FILES, with
# SIM_DEFINES and SIM_PARAMETERS as NAME=VALUE and plusargs in SIM_PLUSARGS.
# A gate netlist runs without delays, so SIM_GATES=1 turns the cells'
# specify blocks off.
.PHONY: simulation
simulation:
	poppy sim -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SEED) --threads $(THREADS) \
	  $(if $(SIM_GATES),-nospecify) $(addprefix +define+,$(SIM_DEFINES)) \
	  $(foreach parameter,$(SIM_PARAMETERS),-G $(parameter)) $(SIM_PLUSARGS)
