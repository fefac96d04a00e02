# Wire estimates
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wire at 51 ohm/um, but the tree runs on M5 and
# above (19 ohm/um), so its latency and hold repair were overstated.
set_wire_rc -clock -layer M5
