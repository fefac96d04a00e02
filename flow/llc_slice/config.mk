export DESIGN_NAME = llc_slice
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)
LEVEL_DIR = $(PROJECT_DIR)/flow/llc_slice

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
	llc_pkg.sv llc_sync.sv llc_reset_sync.sv llc_clock_gate.sv llc_ring_pipe.sv \
	llc_return.sv llc_wbuf.sv llc_bist_ctrl.sv llc_cfg.sv llc_slice.sv)
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/llc_slice.sdc

# Partitions
# The banks and control are hardened apart and come in as the abstracts,
# timing views and layouts that their own runs hand off.
BANK_VIEWS ?= $(PROJECT_DIR)/build/llc_bank/final
CTRL_VIEWS ?= $(PROJECT_DIR)/build/llc_ctrl/final
# The layout reads each partition's budget views, in which every port's arcs
# are moved by the partition's slack there against its budget, so that the
# top's repair keeps to its own share of each path (doc/budgets.rst). The
# top's sign-off, flat timing and hand-off read the real views.
export ADDITIONAL_LEFS = $(BANK_VIEWS)/llc_bank.lef $(CTRL_VIEWS)/llc_ctrl.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/llc_bank_slow_budget.lib $(CTRL_VIEWS)/llc_ctrl_slow_budget.lib
export ADDITIONAL_GDS ?= $(BANK_VIEWS)/final.gds $(CTRL_VIEWS)/final.gds

# Libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/llc_bank_slow_budget.lib $(CTRL_VIEWS)/llc_ctrl_slow_budget.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/llc_bank_fast_budget.lib $(CTRL_VIEWS)/llc_ctrl_fast_budget.lib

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

# Clock tree
# The top's registers get a tree for each region (north band, channel,
# south band) before the flow's tree step, which then keeps them. A trunk
# from the port to a hub in the south band then feeds a timed branch to
# each region root, clock gate and partition clock pin, so that every
# register sees the clock together. The constraints are read again on the
# built tree so that port delays count from its mean arrival.
export LEVEL_SDC_FILE = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/common/wire_rc.tcl
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_tree_start.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/clock_tree_done.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -keep_tree
export HOLD_SLACK_MARGIN = 10

# Routing
# Signals stay on M2 to M7, and M8 and M9 carry the supply alone.
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_layers.tcl

# Finishing
# The fakeram and fakeregfile views inside the partitions come without a
# layout.
export GDS_ALLOW_EMPTY = fake.*
