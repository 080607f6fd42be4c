# Synthesis settings common to both ASAP7 levels

SYNTHESIS_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Libraries
export PLATFORM      = asap7
export ASAP7_USE_VT  = LVT SLVT
export CORNER        = WC

# Front end
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_CANONICALIZE_TCL = $(SYNTHESIS_SCRIPTS)/synth_keep_registers.tcl

# Mapping
# The kit's full-adder cells are slow at SS, so adders reach ABC as plain gates.
# ABC_AREA selects ORFS's area script, which in fact maps for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 1

# Hierarchy
# Flat, so that constants reach into the units. With the hierarchy kept, about
# 2,900 inputs of the multiplier's compressors stayed tied to constants and the
# tile came out near 50,000 cells instead of 30,000. Instances still carry
# their path (u_multiplier.s2_rows).
export SYNTH_HIERARCHICAL = 0
