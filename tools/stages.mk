# Read by the flow's make beside its own Makefile: synthesis ahead of its
# stages, and DEF copies, timing reports, pictures, the ECO and the handoff
# after them.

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
$(RESULTS_DIR)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL)
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(POST_MACRO_PLACE_TCL) $(COMMON_DIR)/floorplan_procs.tcl
$(RESULTS_DIR)/2_3_floorplan_tapcell.odb: $(PRE_TAPCELL_TCL)
$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(POST_PDN_TCL)
$(RESULTS_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(SCAN_TCL) $(COMMON_DIR)/scan_chains.tcl
$(RESULTS_DIR)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(LAYER_PARASITICS_FILE) $(PROJECT_DIR)/flow/common/scan_restitch.tcl \
  $(wildcard $(dir $(PRE_CTS_TCL))clock_branches.tcl)
ifneq ($(PRE_FLOORPLAN_TCL),)
$(RESULTS_DIR)/2_1_floorplan.odb $(RESULTS_DIR)/3_3_place_gp.odb: $(COMMON_DIR)/constraints_session.tcl $(COMMON_DIR)/check_power.tcl
endif

# The partitions' common settings reach every layout stage.
ifneq ($(LEVEL_SDC_FILE),)
$(RESULTS_DIR)/2_1_floorplan.odb: $(COMMON_DIR)/settings.mk
endif

# DEF copies of the layout databases, which OpenROAD reads
$(RESULTS_DIR)/%.def: $(RESULTS_DIR)/%.odb
	LAYOUT_IN=$< LAYOUT_OUT=$@ $(OPENROAD_CMD) -no_splash $(TOOLS_DIR)/write_def.tcl > $(LOG_DIR)/$*_def.log 2>&1

FLOORPLAN_DEFS = $(addprefix $(RESULTS_DIR)/,2_1_floorplan.def 2_2_floorplan_macro.def 2_3_floorplan_tapcell.def 2_floorplan.def)
PLACE_DEFS = $(addprefix $(RESULTS_DIR)/,3_3_place_gp.def 3_4_place_resized.def 3_place.def)
CTS_DEFS = $(RESULTS_DIR)/4_cts.def
ROUTE_DEFS = $(addprefix $(RESULTS_DIR)/,5_1_grt.def 5_2_route.def 5_route.def)

# Timing in each mode, after each stage
# From the clock tree on, the clocks are propagated and the port delays
# count from the tree's mean arrival. Routed stages are extracted.
TIMING_MODES = func mbist
PARASITICS = placement
CLOCK_TREE = 0
$(REPORTS_DIR)/timing_4_cts.rpt $(REPORTS_DIR)/timing_5_1_grt.rpt: CLOCK_TREE = 1
$(REPORTS_DIR)/timing_5_route.rpt: CLOCK_TREE = 1
$(REPORTS_DIR)/timing_5_route.rpt: PARASITICS = extracted
$(REPORTS_DIR)/timing_6_final.rpt $(REPORTS_DIR)/timing_7_eco.rpt: CLOCK_TREE = 1
$(REPORTS_DIR)/timing_6_final.rpt: PARASITICS = $(RESULTS_DIR)/6_final.spef
$(REPORTS_DIR)/timing_7_eco.rpt: PARASITICS = $(RESULTS_DIR)/7_eco.spef

$(REPORTS_DIR)/timing_%.rpt: $(RESULTS_DIR)/%.odb $(SDC_FILE) $(COMMON_DIR)/report_timing.tcl
	for mode in $(TIMING_MODES); do \
	  SIGNOFF_MODE=$$mode LAYOUT_IN=$< PARASITICS=$(PARASITICS) CLOCK_TREE=$(CLOCK_TREE) \
	    $(OPENROAD_CMD) -no_splash $(COMMON_DIR)/report_timing.tcl \
	    > $(REPORTS_DIR)/timing_$*_$$mode.rpt 2>&1 || exit 1; \
	done
	cat $(foreach mode,$(TIMING_MODES),$(REPORTS_DIR)/timing_$*_$(mode).rpt) > $@

# Static IR drop of the placed partition
$(REPORTS_DIR)/power_grid_%.rpt: $(RESULTS_DIR)/%.odb $(COMMON_DIR)/report_power_grid.tcl
	SIGNOFF_MODE=func LAYOUT_IN=$< $(OPENROAD_CMD) -no_splash $(COMMON_DIR)/report_power_grid.tcl > $@ 2>&1

# Picture of the layout
$(REPORTS_DIR)/%.png: $(RESULTS_DIR)/%.def $(COMMON_DIR)/picture.tcl
	LAYOUT_IN=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init $(COMMON_DIR)/picture.tcl > $(LOG_DIR)/$*_picture.log 2>&1

# Finishing
# The flow's finish and gds targets hang on a phony check of KLayout and
# merge the GDS again on every call. These stand in for them: the final
# report as the flow makes it, and the merge once for each final DEF.
$(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.spef: $(LOG_DIR)/6_report.log

GDS_DONE = $(OBJECTS_DIR)/6_final_gds.done
$(GDS_DONE): $(RESULTS_DIR)/6_final.def $(OBJECTS_DIR)/klayout.lyt
	$(UNSET_AND_MAKE) do-gds
	touch $@

.PHONY: final-report final-gds
final-report: $(LOG_DIR)/6_report.log $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.sdc
final-gds: $(GDS_DONE)

.PHONY: floorplan-views place-views cts-views route-views finish-views
floorplan-views: $(FLOORPLAN_DEFS)
place-views: $(PLACE_DEFS) $(REPORTS_DIR)/timing_3_3_place_gp.rpt $(REPORTS_DIR)/timing_3_place.rpt $(REPORTS_DIR)/power_grid_3_place.rpt $(REPORTS_DIR)/3_place.png
cts-views: $(CTS_DEFS) $(REPORTS_DIR)/timing_4_cts.rpt $(REPORTS_DIR)/4_cts.png
route-views: $(ROUTE_DEFS) $(REPORTS_DIR)/timing_5_1_grt.rpt $(REPORTS_DIR)/timing_5_route.rpt $(REPORTS_DIR)/5_route.png
finish-views: $(REPORTS_DIR)/timing_6_final.rpt $(REPORTS_DIR)/6_final.png

# Timing ECO on the finished database
$(RESULTS_DIR)/7_eco.odb: $(RESULTS_DIR)/6_final.odb $(COMMON_DIR)/eco.tcl $(COMMON_DIR)/share_ties.tcl $(COMMON_DIR)/merge_repeaters.tcl
	$(OPENROAD_CMD) -no_splash $(COMMON_DIR)/eco.tcl > $(LOG_DIR)/7_eco.log 2>&1 || { tail -20 $(LOG_DIR)/7_eco.log; exit 1; }
	grep -A3 -E '^(Before|After) the ECO' $(LOG_DIR)/7_eco.log

$(RESULTS_DIR)/7_eco.def $(RESULTS_DIR)/7_eco.v $(RESULTS_DIR)/7_eco.spef: $(RESULTS_DIR)/7_eco.odb

$(RESULTS_DIR)/7_eco.gds: $(RESULTS_DIR)/7_eco.def $(OBJECTS_DIR)/klayout.lyt
	$(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$< -rd in_files="$(GDSOAS_FILES)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(OBJECTS_DIR)/klayout.lyt \
	  -rd layer_map=$(GDS_LAYER_MAP) -r $(UTILS_DIR)/def2stream.py > $(LOG_DIR)/7_eco_gds.log 2>&1

.PHONY: eco
eco: $(RESULTS_DIR)/7_eco.gds $(REPORTS_DIR)/timing_7_eco.rpt $(REPORTS_DIR)/7_eco.png

# Handoff
# The files that sign-off and the top read, from the finished database or,
# with HANDOFF_STAGE=7_eco, from the ECO. The stage's name is kept in the
# folder, so that a change of source copies every file again.
HANDOFF_DIR = $(WORK_HOME)/final
HANDOFF_STAGE ?= 6_final
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/, synth.v final.def final.gds final.v scan_chains.tsv \
	$(DESIGN_NAME).lef $(DESIGN_NAME)_slow.lib $(DESIGN_NAME)_typical.lib $(DESIGN_NAME)_fast.lib \
	$(DESIGN_NAME)_slow_budget.lib $(DESIGN_NAME)_fast_budget.lib)

$(HANDOFF_DIR)/stage: FORCE
	mkdir -p $(HANDOFF_DIR)
	echo $(HANDOFF_STAGE) | cmp -s - $@ || echo $(HANDOFF_STAGE) > $@

# The synthesized netlist is taken from its first copy, because make is
# told that 1_2_yosys.v is old and would never copy it again.
$(HANDOFF_DIR)/synth.v: $(NETLIST) $(HANDOFF_DIR)/stage
	cp $< $@
# The chains are ordered again on the clock tree, and that order is the one
# of the routed layout.
$(HANDOFF_DIR)/scan_chains.tsv: $(RESULTS_DIR)/scan_chains.tsv $(RESULTS_DIR)/4_1_cts.odb $(HANDOFF_DIR)/stage
	if [ -f $(RESULTS_DIR)/scan_chains_tree.tsv ]; then cp $(RESULTS_DIR)/scan_chains_tree.tsv $@; else cp $< $@; fi
$(HANDOFF_DIR)/final.def: $(RESULTS_DIR)/$(HANDOFF_STAGE).def $(HANDOFF_DIR)/stage
	cp $< $@
$(HANDOFF_DIR)/final.gds: $(if $(filter 6_final,$(HANDOFF_STAGE)),$(GDS_DONE),$(RESULTS_DIR)/$(HANDOFF_STAGE).gds) $(HANDOFF_DIR)/stage
	cp $(RESULTS_DIR)/$(HANDOFF_STAGE).gds $@
$(HANDOFF_DIR)/final.v: $(RESULTS_DIR)/$(HANDOFF_STAGE).v $(HANDOFF_DIR)/stage
	cp $< $@

# Timing views, one session a corner, and the abstract with the slow one
VIEW_INPUTS = $(RESULTS_DIR)/$(HANDOFF_STAGE).odb $(HANDOFF_DIR)/stage $(SDC_FILE) $(COMMON_DIR)/write_views.tcl

$(HANDOFF_DIR)/$(DESIGN_NAME)_slow.lib $(HANDOFF_DIR)/$(DESIGN_NAME)_slow_slack.tsv $(HANDOFF_DIR)/$(DESIGN_NAME).lef &: $(VIEW_INPUTS)
	VIEW_CORNER=slow VIEW_LIB=$(HANDOFF_DIR)/$(DESIGN_NAME)_slow.lib VIEW_LEF=$(HANDOFF_DIR)/$(DESIGN_NAME).lef \
	  VIEW_SLACK=$(HANDOFF_DIR)/$(DESIGN_NAME)_slow_slack.tsv LAYOUT_IN=$< SPEF_IN=$(RESULTS_DIR)/$(HANDOFF_STAGE).spef \
	  $(OPENROAD_CMD) -no_splash $(COMMON_DIR)/write_views.tcl > $(LOG_DIR)/views_slow.log 2>&1

$(HANDOFF_DIR)/$(DESIGN_NAME)_fast.lib $(HANDOFF_DIR)/$(DESIGN_NAME)_fast_slack.tsv &: $(VIEW_INPUTS)
	VIEW_CORNER=fast VIEW_LIB=$(HANDOFF_DIR)/$(DESIGN_NAME)_fast.lib VIEW_SLACK=$(HANDOFF_DIR)/$(DESIGN_NAME)_fast_slack.tsv \
	  LAYOUT_IN=$< SPEF_IN=$(RESULTS_DIR)/$(HANDOFF_STAGE).spef \
	  $(OPENROAD_CMD) -no_splash $(COMMON_DIR)/write_views.tcl > $(LOG_DIR)/views_fast.log 2>&1

# Budget views, which the top's layout reads in place of the views above:
# each port's arcs moved by the partition's slack there against its budget
$(HANDOFF_DIR)/$(DESIGN_NAME)_%_budget.lib: $(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib $(HANDOFF_DIR)/$(DESIGN_NAME)_%_slack.tsv \
		$(PROJECT_DIR)/scripts/budget_view.py
	python3 $(PROJECT_DIR)/scripts/budget_view.py --corner $* $(HANDOFF_DIR)/$(DESIGN_NAME)_$*.lib \
	  $(HANDOFF_DIR)/$(DESIGN_NAME)_$*_slack.tsv $@

# The typical view serves the top's power and corner checks, which read
# every macro at TT.
$(HANDOFF_DIR)/$(DESIGN_NAME)_typical.lib: $(VIEW_INPUTS)
	VIEW_CORNER=typical VIEW_LIB=$@ LAYOUT_IN=$< SPEF_IN=$(RESULTS_DIR)/$(HANDOFF_STAGE).spef \
	  $(OPENROAD_CMD) -no_splash $(COMMON_DIR)/write_views.tcl > $(LOG_DIR)/views_typical.log 2>&1

# The handoff stops where the flow's own timing of the stage is negative.
.PHONY: handoff-files flow-slack FORCE
flow-slack: $(REPORTS_DIR)/timing_$(HANDOFF_STAGE).rpt
	python3 $(PROJECT_DIR)/scripts/flow_slack.py $<
handoff-files: flow-slack $(HANDOFF_FILES)
FORCE:
