export DESIGN_NAME = llc_ctrl
include $(dir $(DESIGN_CONFIG))../common/settings.mk
LEVEL_DIR = $(PROJECT_DIR)/flow/llc_ctrl

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
	llc_pkg.sv llc_rf_lpt.sv llc_rf_rht.sv llc_ctrl_bist.sv llc_ctrl_pred.sv \
	llc_ctrl_repl.sv llc_ctrl_arb.sv llc_ctrl.sv)
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/llc_ctrl.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export MACRO_POWER = fakeregfile_64x64 0.8e-3 fakeregfile_32x46 0.8e-3

# Floorplan
# 52% of the core, sized from the placed design: 2,199 um2 of standard
# cells without taps, with repair buffers and scan flops, and 643 um2 of
# regfiles, over 0.52, is 5,465 um2. The 41.58 um of rows under the 42.12 um
# height that the top's floorplan gives control make that 131.44 um wide,
# or 2,434 sites. The rows stop one row short of the north and south edges,
# where the rail at the edge would get no vias to the straps.
export DIE_AREA = 0 0 131.436 42.12
export CORE_AREA = 0 0.27 131.436 41.85
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/pins.tcl
# Rows keep 1.5 um from the macros' pin edges, room for the router to drop
# from M5 onto the M4 pins.
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Placement
export SCAN_TCL = $(LEVEL_DIR)/scan.tcl
export PLACE_DENSITY = 0.60

# Timing ECO
# Control's ECO is there to share the regfiles' tie cells and merge
# repeater pairs, so its hold repair mends real misses alone. At the flow's
# 10 ps margin it padded 216 paths that release 1.3 handed off at +8.9 ps.
export ECO_HOLD_MARGIN = 0
