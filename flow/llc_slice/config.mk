export DESIGN_NAME = llc_slice
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)
LEVEL_DIR = $(PROJECT_DIR)/flow/llc_slice

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
	llc_pkg.sv llc_sync.sv llc_reset_sync.sv llc_clock_gate.sv llc_ring_pipe.sv \
	llc_return.sv llc_wbuf.sv llc_bist_ctrl.sv llc_cfg.sv llc_slice.sv)
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/llc_slice.sdc

# Partitions
# The banks and control are hardened apart and come in as their abstracts
# and timing views, which the partition flows leave in their results.
BANK_VIEWS ?= $(PROJECT_DIR)/build/llc_bank/results/asap7/llc_bank/base
CTRL_VIEWS ?= $(PROJECT_DIR)/build/llc_ctrl/results/asap7/llc_ctrl/base
export ADDITIONAL_LEFS = $(BANK_VIEWS)/llc_bank.lef $(CTRL_VIEWS)/llc_ctrl.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/llc_bank_slow.lib $(CTRL_VIEWS)/llc_ctrl_slow.lib

# Libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/llc_bank_slow.lib $(CTRL_VIEWS)/llc_ctrl_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/llc_bank_fast.lib $(CTRL_VIEWS)/llc_ctrl_fast.lib

# The platform sets its own list after this file is read, so it is forced
# here. DFFHQx4 has no scan twin, and SDFH stays free for sizing the scan
# flops that replace DFFHQN after the floorplan.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_*

# Synthesis
# The flow's copy of the constraints drops the case analysis of mbist_en,
# so that every step times the functional and the BIST paths together.
export POST_SYNTH_TCL = $(PROJECT_DIR)/flow/common/flow_modes.tcl

# Floorplan
# 565 x 515 um, a multiple of the site and the row height.
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/scan_swap.tcl
export DIE_AREA = 0 0 565.056 515.16
export CORE_AREA = $(DIE_AREA)
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/pins.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
# Placement keeps to the rows alone, with no halo of its own.
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
# Power of each partition for the drop analysis until their own runs give
# it: the macros at the specification's figures and about 15 mW of logic
# in a bank (16 x 2.5 + 2 x 2.0 + 15 mW) and 12 mW in control.
export MACRO_POWER = llc_bank 59e-3 llc_ctrl 16e-3
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export TIE_SEPARATION = 2

# Placement
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/fences.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan.tcl
export PLACE_DENSITY = 0.45
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(LEVEL_DIR)/power_grid.tcl
