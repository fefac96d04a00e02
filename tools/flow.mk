# Tool layer of the implementation flow: each level runs the stock
# OpenROAD-flow-scripts make with synthesis by gatesyn and layout by laypnr.

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOOLS_DIR)/..)
LAYOUT_EXE := $(shell command -v laypnr)
THREADS ?= 4

level_results = $(PROJECT_DIR)/build/$(1)/results/asap7/$(1)/base

# The flow's Yosys step would rebuild 1_2_yosys.v on every call: -o keeps
# it out, and stages.mk hands the netlist over instead.
flow_make = $(MAKE) --no-print-directory \
	-f $(FLOW_HOME)/Makefile -f $(TOOLS_DIR)/stages.mk \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
	WORK_HOME=$(PROJECT_DIR)/build/$(1) \
	NUM_CORES=$(THREADS) \
	OPENROAD_EXE=$(LAYOUT_EXE) \
	-o $(call level_results,$(1))/1_2_yosys.v \
	-o $(call level_results,$(1))/1_2_yosys.sdc

# A partition goes from RTL to its handoff in build/NAME/final: the
# netlists, DEF, GDS, scan chain order, abstract and timing views.
# handoff-NAME takes them from the finished database, or from its timing
# ECO where the level sets NAME_HANDOFF_STAGE = 7_eco, and eco-NAME repairs
# that database and takes them from the repair.
define partition
.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) gds-$(1) handoff-$(1) eco-$(1) clean-$(1)
synth-$(1):
	$$(call flow_make,$(1)) synthesis

floorplan-$(1): synth-$(1)
	$$(call flow_make,$(1)) floorplan floorplan-views

place-$(1): floorplan-$(1)
	$$(call flow_make,$(1)) place place-views

cts-$(1): place-$(1)
	$$(call flow_make,$(1)) cts cts-views

route-$(1): cts-$(1)
	$$(call flow_make,$(1)) route route-views

gds-$(1): route-$(1)
	$$(call flow_make,$(1)) final-report final-gds finish-views

handoff-$(1): gds-$(1)
	$$(call flow_make,$(1)) $$(if $$(filter 7_eco,$$($(1)_HANDOFF_STAGE)),eco) handoff-files \
	  HANDOFF_STAGE=$$(or $$($(1)_HANDOFF_STAGE),6_final)

eco-$(1): gds-$(1)
	$$(call flow_make,$(1)) eco handoff-files HANDOFF_STAGE=7_eco

clean-$(1):
	rm -rf $(PROJECT_DIR)/build/$(1)
endef
