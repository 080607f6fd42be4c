# Liberty timing model of the routed tile at one corner (TILE_VIEW_CORNER: ss, tt or ff)

# Libraries of that corner alone
# With several corners loaded, every model gets the slow clock-to-output, which
# hides hold at the top, so each corner is written in a session of its own.
set corner $::env(TILE_VIEW_CORNER)
set corner_tags {ss SS tt TT ff FF}
if {![dict exists $corner_tags $corner]} {
  utl::error FLW 740 "Unknown view corner $corner"
}
foreach library $::env(WC_NLDM_LIB_FILES) {
  read_liberty [string map [list _SS_ _[dict get $corner_tags $corner]_] $library]
}

# Routed tile with its extracted parasitics
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Constraints without port drivers
# The top drives the ports with its own cells, and write_timing_model would
# otherwise count the clock driver into every arc.
set ::env(TILE_TIMING_MODEL) 1
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Model
set view_dir $::env(WORK_HOME)/views
file mkdir $view_dir
write_timing_model -library_name vfma_tile_$corner $view_dir/vfma_tile_$corner.lib
utl::info FLW 741 "Wrote $view_dir/vfma_tile_$corner.lib"
