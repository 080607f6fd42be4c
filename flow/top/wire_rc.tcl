# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires
# The platform estimates clock wire at 51 ohm/um, far above the M4 to M7 layers
# that the trunk and trees route on. We take M5's values (19 ohm/um), as the tile does.
set_wire_rc -clock -layer M5
