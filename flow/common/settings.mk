# Settings common to the partitions

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export COMMON_DIR := $(PROJECT_DIR)/flow/common

export PLATFORM = asap7

# Libraries
# RVT first: it gives the flops, ties and fill, and the other flavors
# are only taken where a path needs them.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets its own list after this file is read, so the list is
# forced here. DFFHQx4 has no scan twin, and SDFH stays free for sizing
# the scan flops that replace DFFHQN after the floorplan.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_*

# Wire estimates: the platform's figures, with clock nets on M5
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/wire_rc.tcl

# The flow forgets SDC_FILE after synthesis. Later hooks read the
# constraints again from here.
export LEVEL_SDC_FILE = $(SDC_FILE)

# Synthesis
# The canonical copy of the constraints loses the case analysis of mbist_en,
# so that every step times the functional and the BIST paths together.
export POST_SYNTH_TCL = $(COMMON_DIR)/flow_modes.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(COMMON_DIR)/check_constraints.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export PRE_TAPCELL_TCL = $(COMMON_DIR)/check_macros.tcl
export MAX_ROUTING_LAYER = M6

# Power grid
# The top's via stacks land on the M6 straps, the partitions' only supply pins.
export SUPPLY_PIN_LAYER = M6
export POST_PDN_TCL = $(COMMON_DIR)/power_grid_done.tcl

# Placement
# The level's own SCAN_TCL stitches the chains, and the checks then run
# on the stitched netlist.
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/global_place_done.tcl

# Repair margins
# Hold keeps 10 ps beyond the checks, for the gap that the top's flat
# timing showed inside a block. Slew and capacitance are repaired 20%
# inside the Liberty limits: the estimates before routing left a dozen
# pins 3% over the slow corner's 320 ps once the wires were extracted.
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree
# The tree is built on the registers alone. The macros join the nearest
# leaf afterwards, and the constraints are read again on the built tree
# so that port delays count from its mean arrival.
export PRE_CTS_TCL = $(COMMON_DIR)/clock_tree_start.tcl
export POST_CTS_TCL = $(COMMON_DIR)/clock_tree_done.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L -max_skew 30

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/route_layers.tcl

# Finishing
# The fakeram and fakeregfile views come without a layout.
export GDS_ALLOW_EMPTY = fake.*
