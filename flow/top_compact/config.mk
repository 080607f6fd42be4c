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
# times in the router's incremental maze routing (GRT-0183, heap underflow) on
# a net that its wire buffering had strung across a tile, from channel 2 to
# channel 3 at the height of the north row. The compact top goes to detailed
# routing without that repair, and the post-route repair stage repairs slew,
# setup and hold on the final extraction.
export SKIP_INCREMENTAL_REPAIR = 1
