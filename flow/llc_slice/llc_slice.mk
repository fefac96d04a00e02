# Slice top, on the abstracts and timing views of the partitions

include $(PROJECT_DIR)/tools/top.mk

SLICE_RESULTS = $(call level_results,llc_slice)
SLICE_REPORTS = $(PROJECT_DIR)/build/llc_slice/reports/asap7/llc_slice/base
SLICE_FINAL = $(PROJECT_DIR)/build/llc_slice/final
slice_make = $(call flow_make,llc_slice) PRE_FLOORPLAN_TCL=$(SLICE_TOOL_SETTINGS)

# Partition views
# A handoff whose abstracts or timing views differ from those the top was
# built on redoes the top from synthesis. The partitions copy their views
# again with every handoff, so the contents are compared, not the dates.
# The folders are those of config.mk, where a stand-in may replace them.
BANK_VIEWS ?= $(PROJECT_DIR)/build/llc_bank/final
CTRL_VIEWS ?= $(PROJECT_DIR)/build/llc_ctrl/final
SLICE_VIEWS = $(addprefix $(BANK_VIEWS)/,llc_bank.lef llc_bank_slow_budget.lib llc_bank_fast_budget.lib) \
	$(addprefix $(CTRL_VIEWS)/,llc_ctrl.lef llc_ctrl_slow_budget.lib llc_ctrl_fast_budget.lib)
SLICE_VIEWS_SUM = $(SLICE_RESULTS)/partition_views.md5

.PHONY: synth-llc_slice floorplan-llc_slice place-llc_slice cts-llc_slice route-llc_slice gds-llc_slice clean-llc_slice
synth-llc_slice:
	mkdir -p $(SLICE_RESULTS)
	md5sum $(SLICE_VIEWS) > $(SLICE_VIEWS_SUM).new
	cmp -s $(SLICE_VIEWS_SUM).new $(SLICE_VIEWS_SUM) || rm -f $(SLICE_RESULTS)/1_1_netlist.v
	mv $(SLICE_VIEWS_SUM).new $(SLICE_VIEWS_SUM)
	$(slice_make) synthesis

floorplan-llc_slice: synth-llc_slice
	$(slice_make) floorplan floorplan-views

# The paths that cross the die between the bands, such as the core reset
# and the query and scan paths to control, are repaired once after
# detailed placement, before their budgets are judged.
place-llc_slice: floorplan-llc_slice
	$(slice_make) place place-views \
	  $(SLICE_RESULTS)/3_6_place_repair_timing.def \
	  $(SLICE_REPORTS)/timing_3_6_place_repair_timing.rpt \
	  $(SLICE_REPORTS)/3_6_place_repair_timing.png

cts-llc_slice: place-llc_slice
	$(slice_make) cts cts-views

route-llc_slice: cts-llc_slice
	$(slice_make) route route-views

# The layout merges the partitions' own GDS, and then keeps a single copy of
# the cells that they share with the top. The top hands off its timing ECO
# (SLICE_STAGE). On the layout at 4f6ebcc, over the bank's ECO, sign-off
# read -2.5 ps of hold at FF on a ring input where the flow's final report
# read +5.5 ps, so the ECO repairs hold to 20 ps in the flow's view. The
# same layout had one slew of 0.328 ns against 0.32 at SS at the end of a
# 200 um wire, which the flow's timer read as 0.165 ns and OpenROAD's as
# 0.314 ns on the same extraction: the flow's timer reads the far end of a
# long resistive wire too kindly. The ECO therefore also buffers signal
# wires longer than 150 um, ten nets on that layout. On the partitions'
# budget views the ECO's hold repair put eight hold buffers on the input
# qry_rsp[2], and the flow's report of the stage read -5.5 ps of setup there
# where the ECO's own timing after extraction read +0.1 ps, so the ECO keeps
# 10 ps of setup margin in both repairs. The layout stops where
# the flow's own timing of that stage is negative. The files that sign-off
# reads are copied to final/ only when they change, and final/stage names
# the stage.
SLICE_STAGE = 7_eco
gds-llc_slice: route-llc_slice
	$(slice_make) final-report final-gds finish-views \
	  $(if $(filter 7_eco,$(SLICE_STAGE)),eco ECO_HOLD_MARGIN=20 ECO_SETUP_MARGIN=10 ECO_MAX_WIRE_LENGTH=150)
	klayout -zz -r $(PROJECT_DIR)/flow/llc_slice/single_cells.py \
	  -rd in_file=$(SLICE_RESULTS)/$(SLICE_STAGE).gds -rd out_file=$(SLICE_RESULTS)/$(SLICE_STAGE)_single.gds
	python3 $(PROJECT_DIR)/scripts/flow_slack.py $(SLICE_REPORTS)/timing_$(SLICE_STAGE).rpt
	mkdir -p $(SLICE_FINAL)
	echo $(SLICE_STAGE) | cmp -s - $(SLICE_FINAL)/stage || echo $(SLICE_STAGE) > $(SLICE_FINAL)/stage
	for pair in 1_2_yosys.v:synth.v $(SLICE_STAGE).v:final.v $(SLICE_STAGE).def:final.def $(SLICE_STAGE)_single.gds:final.gds; do \
	  from=$(SLICE_RESULTS)/$${pair%%:*}; to=$(SLICE_FINAL)/$${pair##*:}; \
	  cmp -s $$from $$to || cp -p $$from $$to || exit 1; \
	done

clean-llc_slice:
	rm -rf $(PROJECT_DIR)/build/llc_slice

# Flat timing
# Every level from its routed netlist and extracted parasitics, in each
# mode at both corners, with the libraries of the standard cells and of the
# partitions' macros. It fails on a negative slack. FLAT_REPORTS names
# another folder for the reports.
FLAT_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLAT_MACROS = fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46
flat_libraries = $(foreach vt,R L SL,$(wildcard $(FLAT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_$(1)_nldm_2*.lib*)) \
	$(foreach macro,$(FLAT_MACROS),$(FLAT_PLATFORM)/lib/NLDM/$(macro).lib)
FLAT_LEFS = $(FLAT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(FLAT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(FLAT_MACROS),$(FLAT_PLATFORM)/lef/$(macro).lef)

FLAT_REPORTS ?= $(PROJECT_DIR)/build/flat_timing
flat_inputs = SLOW_LIBRARIES="$(call flat_libraries,SS)" FAST_LIBRARIES="$(call flat_libraries,FF)" FLAT_LEFS="$(FLAT_LEFS)"

.PHONY: flat-timing flat-ports
flat-timing:
	mkdir -p $(FLAT_REPORTS)
	cd $(PROJECT_DIR) && $(flat_inputs) THREADS=$(THREADS) FLAT_REPORTS=$(FLAT_REPORTS) \
	  $(LAYOUT_EXE) -exit -no_init -no_splash -threads $(THREADS) scripts/flat_timing.tcl

# The same sessions timed at the pins of every partition instance, for the
# budget check. Each writes a table of arrival and required times and a
# report of the worst setup path through each pin.
flat-ports:
	mkdir -p $(FLAT_REPORTS)/ports
	cd $(PROJECT_DIR) && for mode in func mbist shift; do for corner in slow fast; do \
	  $(flat_inputs) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	  FLAT_PORTS=$(FLAT_REPORTS)/ports/$${mode}_$$corner.tsv FLAT_PATHS=$(FLAT_REPORTS)/ports/$${mode}_$${corner}_paths.rpt \
	  $(LAYOUT_EXE) -exit -no_init -no_splash -threads $(THREADS) scripts/flat_ports.tcl \
	  > $(FLAT_REPORTS)/ports/$${mode}_$$corner.log 2>&1 || { echo "see $(FLAT_REPORTS)/ports/$${mode}_$$corner.log"; exit 1; }; \
	done; done
