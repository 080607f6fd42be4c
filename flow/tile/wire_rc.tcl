# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires
# The platform estimates clock wire at 51 ohm/um, which is far above the M4 to M6
# layers that the tile's tree routes on. We take M5's values (19 ohm/um).
set_wire_rc -clock -layer M5
