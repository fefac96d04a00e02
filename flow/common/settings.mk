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

# The platform sets its own list after this file is read, so the list is
# forced here. DFFHQx4 has no scan twin, and SDFH stays free for sizing
# the scan flops that replace DFFHQN after the floorplan.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_*

# Synthesis
# The canonical copy of the constraints loses the case analysis of mbist_en,
# so that every step times the functional and the BIST paths together.
export POST_SYNTH_TCL = $(COMMON_DIR)/flow_modes.tcl

# Floorplan
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MAX_ROUTING_LAYER = M6
