# Die and core of vfma_top from the tile outline and the lane count
source [file join [file dirname [info script]] plan.tcl]

set plan [top_plan::compute]

set ::env(DIE_AREA) [dict get $plan die]
set ::env(CORE_AREA) [dict get $plan core]

puts "top_plan: [dict get $plan lanes] tiles of [dict get $plan tile_width] x [dict get $plan tile_height] um\
  in [dict get $plan columns] columns"
puts "top_plan: column pitch [dict get $plan column_pitch] um, column channel [format %.3f [dict get $plan column_gap]] um,\
  middle channel [format %.3f [dict get $plan middle_channel]] um"
puts "top_plan: die [format {%.3f x %.3f} [lindex [dict get $plan die] 2] [lindex [dict get $plan die] 3]] um, core margin [lindex [dict get $plan core] 0] um"

# Feed points for the tile's own drop analysis: where the M7 strap segments of
# the top land on the tile's M6 supply pins, in tile coordinates.
set master [[ord::get_db] findMaster vfma_tile]
set feed_file [file join $::env(WORK_HOME) tile_feed_points.txt]
set feed [open $feed_file w]
puts $feed "# net x_um y_um on M6, tile coordinates"
foreach net {VDD VSS} {
  set term [$master findMTerm $net]
  if {$term eq "NULL"} {
    error "floorplan: vfma_tile has no $net pin"
  }
  set rails {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M6"} continue
      lappend rails [top_plan::um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {![llength $rails]} {
    error "floorplan: vfma_tile $net has no M6 shape"
  }
  foreach x [top_plan::strap_centres $plan $net] {
    foreach y [lsort -real $rails] {
      puts $feed [format "%s %.3f %.3f" $net $x $y]
    }
  }
}
close $feed
puts "top_plan: feed points written to $feed_file"
