# vfma_top flow settings with an odd lane count, which the floorplan check must refuse
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/top/config.mk
export LANES = 15
