# vfma_tile flow settings with a utilization that no tile is placed at, which the floorplan check must refuse
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/tile/config.mk
export TILE_UTILIZATION = 0.80
