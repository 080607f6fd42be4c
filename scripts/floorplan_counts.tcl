#!/bin/sh
# Floorplan figures of a placed or routed vfma_top \
CHECK_ARGS="$*" timeout 1800 openroad -no_init -no_splash -threads 2 -exit "$0" || exit 1; exit 0
# The shell runs the line above, and Tcl reads it as the end of the comment.

# usage: scripts/floorplan_counts.tcl DESIGN.odb|DESIGN.def [SECTION ...]
# Sections: outline channels regions tiles hold registers (all by default).
# A DEF needs the tile's abstract in TILE_LEF.
set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
set design [lindex $arguments 0]
set sections [lrange $arguments 1 end]
if {![llength $sections]} {
  set sections {outline channels regions tiles hold registers}
}

proc fail {message} {
  puts "FAIL counts: $message"
  exit 1
}

proc wanted {section} {
  return [expr {$section in $::sections}]
}

if {$design eq "" || ![file readable $design]} {
  fail "input '$design' is missing"
}
foreach section $sections {
  if {$section ni {outline channels regions tiles hold registers}} {
    fail "no section '$section'"
  }
}

# Design
# read_layout reads a DEF straight after the kit's LEFs, so read_def is
# wrapped once to load the tile's abstract in between.
source [file join [file dirname [info script]] read_layout.tcl]
if {[string match *.def $design]} {
  if {![info exists ::env(TILE_LEF)] || ![file readable $::env(TILE_LEF)]} {
    fail "a DEF needs the tile's LEF in TILE_LEF"
  }
  rename read_def read_def_unwrapped
  proc read_def {args} {
    rename read_def ""
    rename read_def_unwrapped read_def
    read_lef $::env(TILE_LEF)
    read_def {*}$args
  }
}
set block [read_layout $design]
if {$block eq "NULL"} {
  fail "no block in $design"
}
puts "counts: design [$block getName] from [file normalize $design]"
set dbu_per_um [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

proc um {dbu} {
  return [expr {$dbu / $::dbu_per_um}]
}

proc area {dbu2} {
  return [expr {$dbu2 / ($::dbu_per_um * $::dbu_per_um)}]
}

# Tiles and rows
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend tiles $inst
  }
}
if {![llength $tiles]} {
  fail "no hardened tiles in [$block getName]"
}
set rows [$block getRows]
if {![llength $rows]} {
  fail "no placement rows in [$block getName]"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set column_x [lsort -integer -unique [lmap tile $tiles {[$tile getBBox] xMin}]]
set row_y [lsort -integer -unique [lmap tile $tiles {[$tile getBBox] yMin}]]
if {[llength $row_y] != 2} {
  fail "tiles stand in [llength $row_y] rows where two are expected"
}
if {[llength $column_x] < 2} {
  fail "tiles stand in [llength $column_x] column, so there is no channel"
}
lassign $row_y south_y north_y
set south_top [expr {$south_y + $tile_height}]
set north_top [expr {$north_y + $tile_height}]
set columns [llength $column_x]
set west_x [lindex $column_x 0]
set east_x [expr {[lindex $column_x end] + $tile_width}]

set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [[[lindex $rows 0] getSite] getHeight]

# Routing layers M2 to M7 and their vertical tracks
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    fail "no layer $name in the technology"
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail "no track grid on $name"
  }
  dict set layers $name [$grid getGridX]
}

proc tracks_between {layer x0 x1} {
  set count 0
  foreach x [dict get $::layers $layer] {
    if {$x >= $x0 && $x <= $x1} {
      incr count
    }
  }
  return $count
}

# Channels between columns
set channels {}
for {set column 1} {$column < $columns} {incr column} {
  lappend channels [list [expr {[lindex $column_x [expr {$column - 1}]] + $tile_width}] [lindex $column_x $column]]
}

if {[wanted outline]} {
  puts [format "counts: tile width_um=%.3f height_um=%.3f area_um2=%.1f count=%d columns=%d" \
    [um $tile_width] [um $tile_height] [area [expr {double($tile_width) * $tile_height}]] [llength $tiles] $columns]
  set pitches [lsort -integer -unique [lmap x1 [lrange $column_x 1 end] x0 [lrange $column_x 0 end-1] {expr {$x1 - $x0}}]]
  puts [format "counts: column_pitch_um=%s" [join [lmap pitch $pitches {format %.3f [um $pitch]}] ,]]
  set index 0
  foreach channel $channels {
    lassign $channel x0 x1
    puts [format "counts: column_channel %d x_um=%.3f..%.3f width_um=%.3f" [incr index] [um $x0] [um $x1] [um [expr {$x1 - $x0}]]]
  }
  puts [format "counts: middle_channel y_um=%.3f..%.3f height_um=%.3f" [um $south_top] [um $north_y] [um [expr {$north_y - $south_top}]]]
  puts [format "counts: north_band y_um=%.3f..%.3f height_um=%.3f" [um $north_top] [um [$core yMax]] [um [expr {[$core yMax] - $north_top}]]]
  puts [format "counts: south_band y_um=%.3f..%.3f height_um=%.3f" [um [$core yMin]] [um $south_y] [um [expr {$south_y - [$core yMin]}]]]
  puts [format "counts: west_region x_um=%.3f..%.3f width_um=%.3f" [um [$core xMin]] [um $west_x] [um [expr {$west_x - [$core xMin]}]]]
  puts [format "counts: east_margin x_um=%.3f..%.3f width_um=%.3f" [um $east_x] [um [$core xMax]] [um [expr {[$core xMax] - $east_x}]]]
  puts [format "counts: die width_um=%.3f height_um=%.3f area_um2=%.1f aspect=%.3f core_margin_um=%.3f row_height_um=%.3f" \
    [um [$die dx]] [um [$die dy]] [area [expr {double([$die dx]) * [$die dy]}]] [expr {double([$die dx]) / [$die dy]}] \
    [um [expr {[$core xMin] - [$die xMin]}]] [um $row_height]]
}

# Routed segments
# Every non-supply net is read from its wire, one path segment at a time.
# Clock nets are counted with the rest and also on their own.
proc wire_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $segments
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        lappend segments [list [[$decoder getLayer] getName] {*}$previous {*}$point]
      }
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      set previous [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    }
  }
  $decoder -delete
  return $segments
}

if {[wanted channels] || [wanted tiles]} {
  # Crossings are counted where a cut at mid-height of each tile row meets
  # the channel, which is what sets the track demand. Any vertical piece in
  # the channel, local pin access included, counts towards nets.
  set cuts [dict create north [expr {$north_y + $tile_height / 2}] south [expr {$south_y + $tile_height / 2}]]
  set channel_nets [dict create]
  set channel_cuts [dict create]
  set tile_nets [dict create]
  set tile_cuts [dict create]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set segments [wire_segments $net]
    if {![llength $segments]} continue
    incr routed
    set name [$net getName]
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    foreach segment $segments {
      lassign $segment layer x0 y0 x1 y1
      if {$layer ni {M2 M3 M4 M5 M6 M7}} continue
      set low [expr {min($y0, $y1)}]
      set high [expr {max($y0, $y1)}]
      if {$x0 == $x1 && $y0 != $y1 && $high > $south_y && $low < $north_top} {
        set index 0
        foreach channel $channels {
          incr index
          if {$x0 >= [lindex $channel 0] && $x0 <= [lindex $channel 1]} {
            dict set channel_nets $index $layer $name $clock
            dict for {cut y} $cuts {
              if {$low <= $y && $high > $y} {
                dict set channel_cuts $index $layer $cut $name 1
                dict set channel_cuts $index all $cut $name 1
              }
            }
          }
        }
      }
      if {$layer eq "M7"} {
        set left [expr {min($x0, $x1)}]
        set right [expr {max($x0, $x1)}]
        foreach tile $tiles {
          set box [$tile getBBox]
          if {$right >= [$box xMin] && $left <= [$box xMax] && $high > [$box yMin] && $low < [$box yMax]} {
            dict set tile_nets [$tile getName] $name $clock
            set middle [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x0 == $x1 && $low <= $middle && $high > $middle} {
              dict set tile_cuts [$tile getName] $name 1
            }
          }
        }
      }
    }
  }
  if {$routed == 0} {
    fail "no routed signal wires in [$block getName]"
  }
  puts "counts: routed_nets $routed"
}

proc cut_count {index layer cut} {
  if {[dict exists $::channel_cuts $index $layer $cut]} {
    return [dict size [dict get $::channel_cuts $index $layer $cut]]
  }
  return 0
}

if {[wanted channels]} {
  puts "counts: note tracks are the track grid's vertical lines between the tile edges, with no allowance for straps, blockages or pin access"
  foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    puts [format "counts: layer %s direction=%s pitch_um=%.3f" $name [$layer getDirection] [um [$layer getPitch]]]
  }
  set index 0
  foreach channel $channels {
    incr index
    lassign $channel x0 x1
    set all [dict create]
    foreach layer {M2 M3 M4 M5 M6 M7} {
      set nets [expr {[dict exists $channel_nets $index $layer] ? [dict get $channel_nets $index $layer] : {}}]
      set clocks [llength [lsearch -all -exact [dict values $nets] 1]]
      set all [dict merge $all $nets]
      puts [format "counts: channel_wires channel=%d layer=%s nets=%d clock_nets=%d crossing_north=%d crossing_south=%d tracks=%d" \
        $index $layer [dict size $nets] $clocks [cut_count $index $layer north] [cut_count $index $layer south] \
        [tracks_between $layer $x0 $x1]]
    }
    puts [format "counts: channel_wires channel=%d layer=all nets=%d crossing_north=%d crossing_south=%d" \
      $index [dict size $all] [cut_count $index all north] [cut_count $index all south]]
  }
}

if {[wanted tiles]} {
  foreach tile [lsort -dictionary [lmap tile $tiles {$tile getName}]] {
    set inst [$block findInst $tile]
    set box [$inst getBBox]
    set nets [expr {[dict exists $tile_nets $tile] ? [dict get $tile_nets $tile] : {}}]
    set straps 0
    foreach supply [$block getNets] {
      if {[$supply getSigType] ni {POWER GROUND}} continue
      foreach swire [$supply getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} continue
          if {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax] && [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]} {
            incr straps
          }
        }
      }
    }
    set crossing [expr {[dict exists $tile_cuts $tile] ? [dict size [dict get $tile_cuts $tile]] : 0}]
    puts [format "counts: m7_over_tile tile=%s x_um=%.3f y_um=%.3f nets=%d clock_nets=%d crossing_middle=%d tracks=%d strap_shapes=%d" \
      $tile [um [$box xMin]] [um [$box yMin]] [dict size $nets] [llength [lsearch -all -exact [dict values $nets] 1]] $crossing \
      [tracks_between M7 [$box xMin] [$box xMax]] $straps]
  }
}

# Regions of the core outside the tiles
# The west region takes the full core height, the bands and the middle
# channel run from the first column to the core's east edge, and the column
# channels stop at the middle channel.
set regions [dict create]
dict set regions west [list [list [$core xMin] [$core yMin] $west_x [$core yMax]]]
dict set regions north [list [list $west_x $north_top [$core xMax] [$core yMax]]]
dict set regions south [list [list $west_x [$core yMin] [$core xMax] $south_y]]
dict set regions middle [list [list $west_x $south_top [$core xMax] $north_y]]
set index 0
foreach channel $channels {
  lassign $channel x0 x1
  dict set regions channel[incr index] [list [list $x0 $south_y $x1 $south_top] [list $x0 $north_y $x1 $north_top]]
}
dict set regions east [list [list $east_x $south_y [$core xMax] $south_top] [list $east_x $north_y [$core xMax] $north_top]]

proc region_of {x y} {
  dict for {region boxes} $::regions {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        return $region
      }
    }
  }
  return ""
}

# Cell kinds
# A cell that drives a clock net is a clock cell whatever its master. Tiles,
# fill, decap and tap cells are not counted.
proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "BLOCK" || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    return ""
  }
  if {[string match ICG* $master] || [regexp {^clk(buf|load)} [$inst getName]]} {
    return clock
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      return clock
    }
  }
  if {[string match SDFH* $master]} {
    return registers
  }
  if {[string match HB* $master]} {
    return hold
  }
  if {[regexp {^(BUF|INV)} $master]} {
    return buffers
  }
  return other
}

if {[wanted regions] || [wanted hold]} {
  set row_area [dict create]
  set row_count [dict create]
  foreach region [dict keys $regions] {
    dict set row_area $region 0.0
    dict set row_count $region {}
  }
  foreach row $rows {
    set row_box [$row getBBox]
    dict for {region boxes} $regions {
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set width [expr {min([$row_box xMax], $x1) - max([$row_box xMin], $x0)}]
        set height [expr {min([$row_box yMax], $y1) - max([$row_box yMin], $y0)}]
        if {$width > 0 && $height > 0} {
          dict set row_area $region [expr {[dict get $row_area $region] + double($width) * $height}]
          dict lappend row_count $region [$row_box yMin]
        }
      }
    }
  }

  set kinds {registers hold buffers clock other}
  set fill [dict create]
  set hold_cells [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set kind [cell_kind $inst]
    if {$kind eq ""} continue
    set box [$inst getBBox]
    set cell_area [expr {double([$box getDX]) * [$box getDY]}]
    set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$region eq ""} {
      set region outside
    }
    dict update fill $region counts {
      dict incr counts "$kind cells"
      dict set counts "$kind area" [expr {([dict exists $counts "$kind area"] ? [dict get $counts "$kind area"] : 0.0) + $cell_area}]
    }

    # Hold repair's cells are HB delay cells and buffers named hold*.
    set master [[$inst getMaster] getName]
    set source ""
    if {[string match HB* $master]} {
      set source [expr {[string match hold* [$inst getName]] ? "HB named hold" : "HB other name"}]
    } elseif {[string match hold* [$inst getName]]} {
      set source "[lindex [regexp -inline {^[A-Z]+} $master] 0] named hold"
    }
    if {$source ne ""} {
      dict update hold_cells $source counts {
        dict incr counts cells
        dict set counts area [expr {([dict exists $counts area] ? [dict get $counts area] : 0.0) + $cell_area}]
      }
      dict update hold_cells "region $region" counts {
        dict incr counts cells
        dict set counts area [expr {([dict exists $counts area] ? [dict get $counts area] : 0.0) + $cell_area}]
      }
    }
  }
  if {[dict exists $fill outside]} {
    set stray 0
    foreach kind $kinds {
      if {[dict exists $fill outside "$kind cells"]} {
        incr stray [dict get $fill outside "$kind cells"]
      }
    }
    puts "counts: note $stray cells have their centre over a tile or outside the core"
  }
}

proc kind_value {region kind field} {
  if {[dict exists $::fill $region "$kind $field"]} {
    return [dict get $::fill $region "$kind $field"]
  }
  return 0
}

if {[wanted regions]} {
  dict for {region boxes} $regions {
    set rows_in [llength [lsort -unique [dict get $row_count $region]]]
    set available [area [dict get $row_area $region]]
    set cells 0
    set used 0.0
    foreach kind $kinds {
      set kind_area [area [kind_value $region $kind area]]
      incr cells [kind_value $region $kind cells]
      set used [expr {$used + $kind_area}]
      puts [format "counts: region_kind region=%s kind=%s cells=%d area_um2=%.1f share=%.1f%%" \
        $region $kind [kind_value $region $kind cells] $kind_area \
        [expr {$available > 0 ? 100.0 * $kind_area / $available : 0.0}]]
    }
    puts [format "counts: region region=%s rows=%d row_area_um2=%.1f cells=%d cell_area_um2=%.1f utilization=%.1f%%" \
      $region $rows_in $available $cells $used [expr {$available > 0 ? 100.0 * $used / $available : 0.0}]]
  }
}

if {[wanted hold]} {
  set total_cells 0
  set total_area 0.0
  foreach source [lsort [dict keys $hold_cells]] {
    if {[string match region* $source]} continue
    set cells [dict get $hold_cells $source cells]
    set hold_area [area [dict get $hold_cells $source area]]
    incr total_cells $cells
    set total_area [expr {$total_area + $hold_area}]
    puts [format "counts: hold source=\"%s\" cells=%d area_um2=%.1f" $source $cells $hold_area]
  }
  puts [format "counts: hold source=all cells=%d area_um2=%.1f" $total_cells $total_area]
  foreach region [concat [dict keys $regions] outside] {
    if {![dict exists $hold_cells "region $region"]} continue
    set hold_area [area [dict get $hold_cells "region $region" area]]
    set available [expr {[dict exists $row_area $region] ? [area [dict get $row_area $region]] : 0.0}]
    puts [format "counts: hold region=%s cells=%d area_um2=%.1f share_of_rows=%s" \
      $region [dict get $hold_cells "region $region" cells] $hold_area \
      [expr {$available > 0 ? [format %.1f%% [expr {100.0 * $hold_area / $available}]] : "n/a"}]]
  }
}

# Stage 0 operand registers
# The register behind a port is found through buffers, inverters and hold
# cells, since hold repair can put cells between the port buffer and the
# register.
proc port_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} $master] && [$term isInputSignal]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

if {[wanted registers]} {
  set by_column [dict create]
  set missing 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^operand_[abc]} [$bterm getName]]} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      fail "port [$bterm getName] has no pin shape"
    }
    set pin_box [[lindex $pins 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set register [port_register $bterm]
    if {$register eq ""} {
      incr missing
      continue
    }
    set column 0
    set best inf
    for {set index 0} {$index < $columns} {incr index} {
      set distance [expr {abs([lindex $column_x $index] + $tile_width / 2.0 - $pin_x)}]
      if {$distance < $best} {
        set best $distance
        set column $index
      }
    }
    set box [$register getBBox]
    dict lappend by_column $column [list $pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}] [$box yMin] [$box getDX]]
  }
  if {$missing} {
    fail "$missing operand ports have no register behind them"
  }
  if {![dict size $by_column]} {
    fail "no operand ports in [$block getName]"
  }

  set site_width [[[lindex $rows 0] getSite] getWidth]
  set all_shifts {}
  foreach column [lsort -integer [dict keys $by_column]] {
    set entries [lsort -real -index 0 [dict get $by_column $column]]
    set pins [lmap entry $entries {lindex $entry 0}]
    set gaps [lmap right [lrange $pins 1 end] left [lrange $pins 0 end-1] {expr {$right - $left}}]
    set shifts [lmap entry $entries {expr {abs([lindex $entry 1] - [lindex $entry 0])}}]
    lappend all_shifts {*}$shifts
    set rows_used [llength [lsort -unique [lmap entry $entries {lindex $entry 2}]]]
    set widths [lsort -integer -unique [lmap entry $entries {lindex $entry 3}]]
    set moved [llength [lmap shift $shifts {expr {$shift > $site_width ? $shift : [continue]}}]]
    puts [format "counts: operand_registers column=%d registers=%d pins_x_um=%.3f..%.3f pin_spacing_um mean=%.3f min=%.3f rows=%d register_width_um=%s moved_over_one_site=%d displacement_um max=%.3f mean=%.3f" \
      $column [llength $entries] [um [lindex $pins 0]] [um [lindex $pins end]] \
      [um [expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}]] [um [tcl::mathfunc::min {*}$gaps]] \
      $rows_used [join [lmap width $widths {format %.3f [um $width]}] ,] $moved \
      [um [tcl::mathfunc::max {*}$shifts]] [um [expr {[tcl::mathop::+ {*}$shifts] / [llength $shifts]}]]]
  }
  puts [format "counts: operand_registers column=all registers=%d moved_over_one_site=%d displacement_um max=%.3f mean=%.3f" \
    [llength $all_shifts] [llength [lmap shift $all_shifts {expr {$shift > $site_width ? $shift : [continue]}}]] [um [tcl::mathfunc::max {*}$all_shifts]] [um [expr {[tcl::mathop::+ {*}$all_shifts] / [llength $all_shifts]}]]]
}
