# Views of every level for chip integration, read by the top Makefile
#
# make handoff first waits for the layouts in HANDOFF_LAYOUTS. With that
# list empty it takes the routed databases as they stand, rebuilds no stage
# and writes nothing outside HANDOFF_OUT:
#   make handoff HANDOFF_LAYOUTS= HANDOFF_OUT=/tmp/handoff

HANDOFF_OUT ?= $(PROJECT_DIR)/build/handoff
HANDOFF_LAYOUTS ?= handoff-llc_bank handoff-llc_ctrl .WAIT gds-llc_slice
HANDOFF_LEVELS = llc_bank llc_ctrl llc_slice
HANDOFF_MODES = func mbist shift
HANDOFF_CORNERS = SS TT FF
layout_session = $(LAYOUT_EXE) -exit -no_init -no_splash -threads $(THREADS)

# Corners: the kit's name, the name in the view's file, and the name that
# write_views.tcl takes (VIEW_CORNER, and its library list in NAME_LIB_FILES)
corner_file = $(if $(filter SS,$(1)),ss,$(if $(filter TT,$(1)),tt,ff))
corner_view = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
corner_libraries = $(if $(filter SS,$(1)),SLOW,$(if $(filter TT,$(1)),TYPICAL,FAST))_LIB_FILES

# Libraries of a level at a corner: the kit's three flavors, and the macros
# of both partitions, or at the top the partitions' own views
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_MACROS = fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46
kit_libraries = $(foreach vt,R L SL,$(wildcard $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_$(1)_nldm_2*.lib*))
macro_libraries = $(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_PLATFORM)/lib/NLDM/$(macro).lib)
partition_views = $(BANK_VIEWS)/llc_bank_$(call corner_view,$(1)).lib $(CTRL_VIEWS)/llc_ctrl_$(call corner_view,$(1)).lib
level_libraries = $(call kit_libraries,$(2)) $(if $(filter llc_slice,$(1)),$(call partition_views,$(2)),$(macro_libraries))

# The slice's abstract gets supply pins on its M9 straps, where the chip's
# bumps land. The partitions' supply pins are already their M6 straps.
llc_slice_SUPPLY_LAYER = M9

# One level. The database is that of the stage the level handed off
# (final/stage), and the GDS and netlist are the copies that sign-off read.
define handoff_level
$(1)_OUT = $(HANDOFF_OUT)/$(1)
$(1)_FINAL = $(PROJECT_DIR)/build/$(1)/final
$(1)_STAGE := $(or $(shell cat $(PROJECT_DIR)/build/$(1)/final/stage 2>/dev/null),6_final)
$(1)_DATABASE = $(call level_results,$(1))/$$($(1)_STAGE).odb
$(1)_PARASITICS = $(call level_results,$(1))/$$($(1)_STAGE).spef
$(1)_SDC = $(PROJECT_DIR)/flow/constraints/$(1).sdc
$(1)_VIEWS = $$(addprefix $$($(1)_OUT)/$(1),.gds .v .lef _scan_chains.tsv _scan_flops.tsv \
	$(foreach corner,$(HANDOFF_CORNERS),_$(call corner_file,$(corner)).lib _$(call corner_file,$(corner)).spef) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

$$($(1)_OUT)/$(1).gds: $$($(1)_FINAL)/final.gds
	mkdir -p $$(@D)/logs
	cp $$< $$@

$$($(1)_OUT)/$(1).v: $$($(1)_FINAL)/final.v
	mkdir -p $$(@D)/logs
	cp $$< $$@

# The kit has one RC set, so every corner's SPEF is the same extraction.
$$($(1)_OUT)/$(1)_%.spef: $$($(1)_PARASITICS)
	mkdir -p $$(@D)/logs
	cp $$< $$@

$$($(1)_OUT)/$(1).lef: $$($(1)_DATABASE) $(PROJECT_DIR)/flow/common/write_abstract.tcl
	mkdir -p $$(@D)/logs
	LAYOUT_IN=$$< VIEW_LEF=$$@ $$(if $$($(1)_SUPPLY_LAYER),ABSTRACT_SUPPLY_LAYER=$$($(1)_SUPPLY_LAYER)) \
	  $$(layout_session) $(PROJECT_DIR)/flow/common/write_abstract.tcl > $$(@D)/logs/$(1)_lef.log 2>&1 \
	  || { tail -20 $$(@D)/logs/$(1)_lef.log; exit 1; }

# Constraints of each mode, with the port delays from the routed tree
$$($(1)_OUT)/$(1)_%.sdc: $$($(1)_DATABASE) $$($(1)_PARASITICS) $$($(1)_SDC) $(PROJECT_DIR)/flow/common/write_mode_sdc.tcl
	mkdir -p $$(@D)/logs
	SIGNOFF_MODE=$$* SLOW_LIB_FILES="$$(call level_libraries,$(1),SS)" LAYOUT_IN=$$< SPEF_IN=$$($(1)_PARASITICS) \
	  SDC_FILE=$$($(1)_SDC) SDC_OUT=$$@ \
	  $$(layout_session) $(PROJECT_DIR)/flow/common/write_mode_sdc.tcl > $$(@D)/logs/$(1)_$$*_sdc.log 2>&1 \
	  || { tail -20 $$(@D)/logs/$(1)_$$*_sdc.log; exit 1; }

# Scan chains traced in the database, the top's through the partitions' lists
$$($(1)_OUT)/$(1)_scan_chains.tsv $$($(1)_OUT)/$(1)_scan_flops.tsv &: $$($(1)_DATABASE) $(PROJECT_DIR)/flow/common/scan_order.tcl
	mkdir -p $$(@D)/logs
	LAYOUT_IN=$$< SCAN_VIEWS=$(HANDOFF_OUT) SCAN_CHAINS_OUT=$$($(1)_OUT)/$(1)_scan_chains.tsv \
	  SCAN_FLOPS_OUT=$$($(1)_OUT)/$(1)_scan_flops.tsv \
	  $$(layout_session) $(PROJECT_DIR)/flow/common/scan_order.tcl > $$(@D)/logs/$(1)_scan.log 2>&1 \
	  || { tail -20 $$(@D)/logs/$(1)_scan.log; exit 1; }
	tail -1 $$(@D)/logs/$(1)_scan.log
endef

# Timing view of one level at one corner, in a session of its own
define handoff_corner
$$($(1)_OUT)/$(1)_$(call corner_file,$(2)).lib: $$($(1)_DATABASE) $$($(1)_PARASITICS) $$($(1)_SDC) \
		$(PROJECT_DIR)/flow/common/write_views.tcl $(if $(filter llc_slice,$(1)),$(call partition_views,$(2)))
	mkdir -p $$(@D)/logs
	$(call corner_libraries,$(2))="$$(call level_libraries,$(1),$(2))" VIEW_CORNER=$(call corner_view,$(2)) \
	  VIEW_LIB=$$@ LAYOUT_IN=$$< SPEF_IN=$$($(1)_PARASITICS) SDC_FILE=$$($(1)_SDC) DESIGN_NAME=$(1) \
	  COMMON_DIR=$(PROJECT_DIR)/flow/common \
	  $$(layout_session) $(PROJECT_DIR)/flow/common/write_views.tcl > $$(@D)/logs/$(1)_$(call corner_file,$(2))_lib.log 2>&1 \
	  || { tail -20 $$(@D)/logs/$(1)_$(call corner_file,$(2))_lib.log; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(level),$(corner)))))

# The top's chain list reads the partitions' lists.
$(llc_slice_OUT)/llc_slice_scan_chains.tsv: $(llc_bank_OUT)/llc_bank_scan_chains.tsv $(llc_ctrl_OUT)/llc_ctrl_scan_chains.tsv

# Clock insertion delay of the flat slice and the ring's margins across
# abutment, one session a corner, from every level's routed netlist and
# parasitics
HANDOFF_LEFS = $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_PLATFORM)/lef/$(macro).lef)
SLICE_NETLISTS = $(foreach level,$(HANDOFF_LEVELS),$($(level)_FINAL)/final.v)
SLICE_PARASITICS = $(foreach level,$(HANDOFF_LEVELS),$($(level)_PARASITICS))

$(llc_slice_OUT)/logs/clock_%.tsv $(llc_slice_OUT)/logs/ring_%.tsv: $(SLICE_NETLISTS) $(SLICE_PARASITICS) $(llc_slice_SDC) \
		$(PROJECT_DIR)/scripts/slice_clock.tcl
	mkdir -p $(@D)
	INSERTION_CORNER=$* INSERTION_OUT=$(@D)/clock_$*.tsv RING_OUT=$(@D)/ring_$*.tsv INSERTION_LEFS="$(HANDOFF_LEFS)" \
	  INSERTION_LIBS="$(call kit_libraries,$*) $(macro_libraries)" INSERTION_NETLISTS="$(SLICE_NETLISTS)" \
	  INSERTION_SPEFS="$(foreach level,$(HANDOFF_LEVELS),$(level) $($(level)_PARASITICS))" SDC_FILE=$(llc_slice_SDC) \
	  $(layout_session) $(PROJECT_DIR)/scripts/slice_clock.tcl > $(@D)/clock_$*.log 2>&1 \
	  || { tail -20 $(@D)/clock_$*.log; exit 1; }

.SECONDARY: $(foreach table,clock ring,$(foreach corner,$(HANDOFF_CORNERS),$(llc_slice_OUT)/logs/$(table)_$(corner).tsv))

$(llc_slice_OUT)/llc_slice_%.tsv: $(foreach corner,$(HANDOFF_CORNERS),$(llc_slice_OUT)/logs/%_$(corner).tsv)
	{ head -1 $<; for table in $^; do tail -n +2 $$table; done; } > $@
	cat $@

# Views, the ring pin check on the slice's abstract, and the manifest
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$($(level)_VIEWS)) $(addprefix $(llc_slice_OUT)/llc_slice_,clock.tsv ring.tsv)

.PHONY: handoff handoff-views handoff-manifest
handoff: $(HANDOFF_LAYOUTS) .WAIT handoff-views .WAIT check-ring-pins .WAIT handoff-manifest

handoff-views: $(HANDOFF_FILES)

handoff-manifest:
	python3 $(PROJECT_DIR)/scripts/handoff_manifest.py $(HANDOFF_OUT) $(HANDOFF_LEVELS)
