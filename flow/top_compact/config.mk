# ORFS configuration of vfma_top in the compact outline

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# Tile views from the compact tile's own run
export TILE_RESULTS = $(PROJECT_ROOT)/build/flow/tile_compact/results/asap7/vfma_tile/base
export TILE_VIEWS   = $(PROJECT_ROOT)/build/flow/tile_compact/views

include $(PROJECT_ROOT)/flow/top/config.mk

export WORK_HOME = $(PROJECT_ROOT)/build/flow/top_compact

# Floorplan
# Column pitch 74.304 um (43 steps of the 1.728 um grid) over the compact tile
export TOP_COLUMN_CHANNEL = 7.7

# Placement
export TOP_OPERAND_ROWS = 9

# Clock tree
export TOP_OUTER_GATE_PAD = BUFx4f_ASAP7_75t_SL
# The compact tile's flops sit about 10 ps earlier than the released tile's
# (clock tree paths of 166 to 223 ps at SS in its view against 176 to 233).
export TILE_CLOCK_INSERTION_PS = 202
# Tap nets at the default rule (flow/top/clock_trunk.tcl)
export TOP_TAP_RULE = default

# Global routing
# In run compact-top-2 the resizer's repair at global routing stopped three
# times in the router's 3D maze routing (GRT-0183, heap underflow) on a net
# that its wire buffering had strung across a tile, from channel 2 to channel
# 3 at the height of the north row; going to detailed routing without that
# repair left the post-route repair stage slew and setup on the broadcast
# trunks that it could not mend (-39.3 ps at sign-off). The stop follows the
# resistance-aware layer assignment: on the same tree the repair stopped on
# the same net with every route resistance-aware (a whole new route after each
# repair, in place of the incremental ones) and with only the first route so
# (the incremental routes without it), and ran to its end with none (trial
# grtB: setup +2.63 ps, no hold, slew or capacitance violator, no overflow).
# The compact top routes without it and repairs at global routing as the
# released top does.
export ENABLE_RESISTANCE_AWARE = 0
