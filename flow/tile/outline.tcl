# Tile outline from the synthesized cell area

# The floorplan step repairs timing before any later step reads the dont-use list.
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell area with scan flops
# The flops become SDFH after this step, so each counts at its scan twin's size.
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
    incr flops
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Core and die
# Width snaps to 0.216 um (four sites) and height to two rows, so the rails
# and straps repeat exactly at the top.
set utilization $::env(TILE_UTILIZATION)
set aspect $::env(TILE_ASPECT)
set core_target [expr {$cell_area / $utilization}]
set margin 1.08
if {[info exists ::env(TILE_DIE_HEIGHT)]} {
  # The compact outline fixes the die height on the top's row grid, and the
  # width follows from the cell area at the utilization.
  set core_height [expr {$::env(TILE_DIE_HEIGHT) - 2 * $margin}]
  set core_width [expr {0.216 * ceil($core_target / $core_height / 0.216 - 1e-9)}]
} else {
  set core_width [expr {0.216 * ceil(sqrt($core_target / $aspect) / 0.216)}]
  set core_height [expr {0.54 * ceil($core_width * $aspect / 0.54)}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::info FLW 710 [format "Tile cells %d, flops %d, cell area %.1f um2 with scan flops" \
  [llength [$block getInsts]] $flops $cell_area]
utl::info FLW 711 [format "Tile core %.3f x %.3f um at %.0f%%, die %.3f x %.3f um" \
  $core_width $core_height [expr {100 * $utilization}] $die_width $die_height]
