# ORFS configuration of the control top vfma_top

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW     := $(PROJECT_ROOT)/flow/top

include $(PROJECT_ROOT)/flow/scripts/asap7_synthesis.mk

# Design
export DESIGN_NAME     = vfma_top
export DESIGN_NICKNAME = vfma_top
export WORK_HOME       = $(PROJECT_ROOT)/build/flow/top
export NUM_CORES       = 4
export LANES          ?= $(shell sed -n 's/^ *parameter int LANES *= *\([0-9]*\).*/\1/p' $(PROJECT_ROOT)/rtl/vfma_top.sv)

# Sources
# The tile is hardened on its own and stands here as a black box.
export VERILOG_FILES      ?= $(PROJECT_ROOT)/rtl/$(DESIGN_NAME).sv
export SYNTH_SLANG_ARGS    = -y $(PROJECT_ROOT)/rtl --libext .sv
export VERILOG_TOP_PARAMS  = LANES $(LANES)
export SYNTH_BLACKBOXES    = vfma_tile
export SDC_FILE            = $(PROJECT_ROOT)/constraints/vfma_top.sdc
export TOP_SDC             = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 943

# The flow times func with scan_en left free, so that the enable tree is built
# and shift paths get hold repair.
export VFMA_SDC_MODE = flow

# Tile views from the tile's own run
export TILE_RESULTS   ?= $(PROJECT_ROOT)/build/flow/tile/results/asap7/vfma_tile/base
export TILE_VIEWS     ?= $(PROJECT_ROOT)/build/flow/tile/views
export ADDITIONAL_LEFS = $(TILE_RESULTS)/vfma_tile.lef
export ADDITIONAL_GDS  = $(TILE_RESULTS)/6_final.gds

# Corners for repair
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/vfma_tile_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/vfma_tile_ff.lib
export HOLD_SLACK_MARGIN = 10
# Repair aims 20% under the slew limit: in run top-2 sign-off's extraction found
# 238 pins up to 435 ps against the 320 ps limit behind the tiles' outputs.
export SLEW_MARGIN = 20

# Yosys maps flops to DFFHQx4, which has no scan twin. The platform sets this
# list with a plain assignment, so only an override holds it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Floorplan
export PRE_FLOORPLAN_TCL   = $(TOP_FLOW)/floorplan.tcl
export FOOTPRINT_TCL       = $(TOP_FLOW)/pin_place.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 0.5
export MACRO_ROWS_HALO_Y   = 0.54
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl

# Placement
# Ports are placed with the floorplan, so the flops first get a place in the
# global placement proper, and the chains are stitched after it. The port
# registers are placed under their pins beforehand. With its routability and
# timing modes on, the global placer's overflow rose again after about 300
# iterations on this floorplan, so both are off.
export PLACE_DENSITY          = 0.45
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN      = 0
export PRE_GLOBAL_PLACE_TCL   = $(TOP_FLOW)/band_place.tcl
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/scan_chains.tcl
export PRE_RESIZE_TCL         = $(TOP_FLOW)/band_release.tcl

# Clock tree
export LAYER_PARASITICS_FILE  = $(TOP_FLOW)/wire_rc.tcl
export CTS_SNAPSHOTS          = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL            = $(TOP_FLOW)/clock_trunk.tcl
# Clock insertion inside the tile at SS: the routed tile gave 198 to 226 ps, and
# the top balances its registers to the middle of that range
export TILE_CLOCK_INSERTION_PS ?= 212
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/cts_repair.tcl

# Routing: signals M2 to M7, M8 and M9 for power
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Resistance-aware layer assignment: in run top-4 the op_valid trunk's hops
# were assigned to M2 (46 ohm/um) and lane 0's stage 0 gate enable missed by
# 42.2 ps at global routing; with this setting on the same tree it passed by
# 30.8 ps, and the worst path of the top read -5.5 ps.
export ENABLE_RESISTANCE_AWARE = 1

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl
