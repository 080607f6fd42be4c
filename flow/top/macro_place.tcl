# Tile placement of vfma_top
source [file join [file dirname [info script]] plan.tcl]

set plan [top_plan::compute]
set block [ord::get_db_block]

# tiles: column j holds lane 2j north and lane 2j+1 south, all R0
dict for {lane entry} [dict get $plan origins] {
  lassign $entry name x y
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "macro_place: lane %2d %s at (%.3f, %.3f) R0" $lane $name $x $y]
}
