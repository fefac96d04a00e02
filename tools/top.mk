# Tool layer of the slice top, read by flow/llc_slice/llc_slice.mk
#
# laypnr's repair buffers wires into and over hardened blocks against
# crosstalk, which no limit of the top asks for: on stand-in views of the
# partitions its first global route took 12,679 such buffers. The top's
# floorplan turns that off in top_settings.tcl, and the database keeps the
# setting for every later stage.
SLICE_TOOL_SETTINGS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/top_settings.tcl
