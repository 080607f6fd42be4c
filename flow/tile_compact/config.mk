# ORFS configuration of vfma_tile in the compact outline

include $(abspath $(dir $(DESIGN_CONFIG))/../tile/config.mk)

# Floorplan
# The die height is 43 rows of the top's 2.16 um grid, and the width follows
# from the synthesized cell area at the compact outline's utilization.
export TILE_UTILIZATION = 0.65
export TILE_DIE_HEIGHT  = 92.88

# Placement
# The release tile placed at 0.65 against 58%, and the same headroom is kept.
export PLACE_DENSITY = 0.72
