# Slice top, on the abstracts and timing views of the partitions

SLICE_RESULTS = $(call level_results,llc_slice)
SLICE_REPORTS = $(PROJECT_DIR)/build/llc_slice/reports/asap7/llc_slice/base

.PHONY: synth-llc_slice floorplan-llc_slice place-llc_slice clean-llc_slice
synth-llc_slice:
	$(call flow_make,llc_slice) synthesis

floorplan-llc_slice: synth-llc_slice
	$(call flow_make,llc_slice) floorplan floorplan-views

# The paths that cross the die between the bands, such as the core reset
# and the query and scan paths to control, are repaired once after
# detailed placement, before their budgets are judged.
place-llc_slice: floorplan-llc_slice
	$(call flow_make,llc_slice) place place-views \
	  $(SLICE_RESULTS)/3_6_place_repair_timing.def \
	  $(SLICE_REPORTS)/timing_3_6_place_repair_timing.rpt \
	  $(SLICE_REPORTS)/3_6_place_repair_timing.png

clean-llc_slice:
	rm -rf $(PROJECT_DIR)/build/llc_slice
