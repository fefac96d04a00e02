# Read by the flow's make beside its own Makefile: synthesis ahead of its
# stages, and DEF copies, timing reports and pictures after them.

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOOLS_DIR)/..)
COMMON_DIR = $(PROJECT_DIR)/flow/common

# Synthesis
NETLIST = $(RESULTS_DIR)/1_1_netlist.v

.PHONY: synthesis
synthesis: $(NETLIST)

$(NETLIST): $(VERILOG_FILES) $(SDC_FILE) $(TOOLS_DIR)/synth.tcl $(DESIGN_CONFIG)
	mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	gatesyn $(TOOLS_DIR)/synth.tcl $@ > $(LOG_DIR)/1_1_netlist.log 2>&1 || { tail -20 $(LOG_DIR)/1_1_netlist.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(LOG_DIR)/1_1_netlist.log || true
	cp -p $@ $(RESULTS_DIR)/1_2_yosys.v
	cp -p $(SDC_FILE) $(RESULTS_DIR)/1_2_yosys.sdc

# The flow's own synthesis step is bypassed by -o on its two outputs, so the
# database follows the netlist through this extra prerequisite.
$(RESULTS_DIR)/1_synth.odb: $(NETLIST)

# The flow's stages follow their inputs but not their hook scripts.
$(RESULTS_DIR)/1_synth.odb: $(POST_SYNTH_TCL)
$(RESULTS_DIR)/2_1_floorplan.odb: $(POST_FLOORPLAN_TCL)
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(POST_MACRO_PLACE_TCL) $(COMMON_DIR)/floorplan_procs.tcl
$(RESULTS_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(COMMON_DIR)/scan_chains.tcl

# DEF copies of the layout databases, which OpenROAD reads
$(RESULTS_DIR)/%.def: $(RESULTS_DIR)/%.odb
	LAYOUT_IN=$< LAYOUT_OUT=$@ $(OPENROAD_CMD) -no_splash $(TOOLS_DIR)/write_def.tcl > $(LOG_DIR)/$*_def.log 2>&1

FLOORPLAN_DEFS = $(addprefix $(RESULTS_DIR)/,2_1_floorplan.def 2_2_floorplan_macro.def 2_3_floorplan_tapcell.def 2_floorplan.def)
PLACE_DEFS = $(addprefix $(RESULTS_DIR)/,3_3_place_gp.def 3_4_place_resized.def 3_place.def)

# Timing at the slow corner in each mode, after global and detailed placement
TIMING_MODES = func mbist

$(REPORTS_DIR)/timing_%.rpt: $(RESULTS_DIR)/%.odb $(SDC_FILE) $(COMMON_DIR)/report_timing.tcl
	for mode in $(TIMING_MODES); do \
	  SIGNOFF_MODE=$$mode LAYOUT_IN=$< $(OPENROAD_CMD) -no_splash $(COMMON_DIR)/report_timing.tcl \
	    > $(REPORTS_DIR)/timing_$*_$$mode.rpt 2>&1 || exit 1; \
	done
	cat $(foreach mode,$(TIMING_MODES),$(REPORTS_DIR)/timing_$*_$(mode).rpt) > $@

# Static IR drop of the placed partition
$(REPORTS_DIR)/power_grid_%.rpt: $(RESULTS_DIR)/%.odb $(COMMON_DIR)/report_power_grid.tcl
	SIGNOFF_MODE=func LAYOUT_IN=$< $(OPENROAD_CMD) -no_splash $(COMMON_DIR)/report_power_grid.tcl > $@ 2>&1

# Picture of the placed partition
$(REPORTS_DIR)/%.png: $(RESULTS_DIR)/%.def $(COMMON_DIR)/picture.tcl
	LAYOUT_IN=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init $(COMMON_DIR)/picture.tcl > $(LOG_DIR)/$*_picture.log 2>&1

.PHONY: floorplan-views place-views
floorplan-views: $(FLOORPLAN_DEFS)
place-views: $(PLACE_DEFS) $(REPORTS_DIR)/timing_3_3_place_gp.rpt $(REPORTS_DIR)/timing_3_place.rpt $(REPORTS_DIR)/power_grid_3_place.rpt $(REPORTS_DIR)/3_place.png
