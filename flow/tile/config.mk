# ORFS configuration of the lane tile vfma_tile

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TILE_FLOW    := $(PROJECT_ROOT)/flow/tile

include $(PROJECT_ROOT)/flow/scripts/asap7_synthesis.mk

# Design
export DESIGN_NAME     = vfma_tile
export DESIGN_NICKNAME = vfma_tile
export NUM_CORES       = 4

# Sources
# Every module is in rtl/NAME.sv, so slang finds the units below the tile by name.
export VERILOG_FILES    = $(PROJECT_ROOT)/rtl/$(DESIGN_NAME).sv
export SYNTH_SLANG_ARGS = -y $(PROJECT_ROOT)/rtl --libext .sv
export SDC_FILE         = $(PROJECT_ROOT)/constraints/vfma_tile.sdc
export TILE_SDC         = $(SDC_FILE)

# Only the tile's own file is named above, so a change in any unit has to
# restart synthesis through this extra prerequisite.
$(or $(WORK_HOME),.)/results/asap7/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)/1_1_yosys_canonicalize.rtlil: \
  $(wildcard $(PROJECT_ROOT)/rtl/*.sv)

# Cells
# The platform assigns its own list after this file, so only override sets ours.
# DFFHQx4, Yosys's first choice of flop, has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Corners for repair
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan
export TILE_UTILIZATION   = 0.58
export TILE_ASPECT        = 1.5
export PRE_FLOORPLAN_TCL  = $(TILE_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export IO_CONSTRAINTS     = $(TILE_FLOW)/pins.tcl
export PDN_TCL            = $(TILE_FLOW)/pdn.tcl
export MAX_ROUTING_LAYER  = M6

# Placement
export PLACE_DENSITY                 = 0.65
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl

# Clock tree
export LAYER_PARASITICS_FILE  = $(TILE_FLOW)/wire_rc.tcl
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_FLOW)/cts_repair.tcl
export HOLD_SLACK_MARGIN      = 10
