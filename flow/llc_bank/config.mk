export DESIGN_NAME = llc_bank
include $(dir $(DESIGN_CONFIG))../common/settings.mk

# Hold repair may use the delay cells HB1 to HB4, which the platform bars
# with every other *xp* cell.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* INV*xp*_ASAP7* MAJ*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* ICG* DFFHQx4_*
LEVEL_DIR = $(PROJECT_DIR)/flow/llc_bank

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
	llc_pkg.sv llc_sram_data.sv llc_sram_tag.sv llc_bank_bist.sv llc_bank_data.sv \
	llc_bank_victim.sv llc_bank_nru.sv llc_bank_pipe.sv llc_bank.sv)
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/llc_bank.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export MACRO_POWER = fakeram_256x128 2.5e-3 fakeram7_64x256 2.0e-3

# Floorplan
# 54% of the core, sized from the placed design: 3,102 um2 of standard
# cells without taps, with repair buffers and scan flops, and 25,584 um2 of
# macros, over 0.54, is 53,122 um2. The 402.84 um of rows make that 131.87
# um wide, or 2,442 sites. The height of 403.38 um holds 382.8 um of data
# and tag macros, 1.9 um of gaps between them and an 18 um south band for
# the command entry. The rows stop one row short of the north and south
# edges, where the rail at the edge would get no vias to the straps.
export DIE_AREA = 0 0 131.868 403.38
export CORE_AREA = 0 0.27 131.868 403.11
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/pins.tcl
# Rows keep 1.5 um from the macros' pin edges, room for the router to drop
# from M5 onto the M4 pins.
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Placement
export SCAN_TCL = $(LEVEL_DIR)/scan.tcl
export PLACE_DENSITY = 0.50
