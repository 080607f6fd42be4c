# Floorplan of vfma_top, derived from the tile's LEF and the number of tile instances

namespace eval top_plan {
  # margins and channels (um)
  variable core_margin 1.08
  variable west_region 25.0
  variable east_margin 4.0
  # With fourteen lanes, columns at the plan's 4 um would make the outline 2.27:1.
  # Channels of about 11 um keep it near 2.5:1 and give the operand repeaters room.
  variable column_channel 10.3
  variable middle_channel 10.0
  variable north_band 10.0
  variable south_band 8.0
  variable channel_limit 12.0

  # Tile origins sit on a 1.728 um grid in x (sites, M3 to M7 tracks) and a
  # 2.16 um grid in y (rows, the M4 tracks of the tile's clock pin), so that every
  # column sees the same track offsets and the same M7 strap positions.
  variable x_grid 1.728
  variable y_grid 2.16

  # M7 strap pairs over each tile
  variable strap_width 0.544
  variable strap_spacing 0.416
  variable strap_pitch 8.64
  variable strap_edge 2.0

  # The compact outline sets its own channels and bands.
  foreach name {column_channel middle_channel north_band south_band} {
    set setting TOP_[string toupper $name]
    if {[info exists ::env($setting)]} {
      variable $name $::env($setting)
    }
  }
}

proc top_plan::snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc top_plan::snap_near {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc top_plan::um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Lane of each tile instance, found from the scan input that reaches it (through
# port buffers once placement has added them): with c chains a tile, top
# scan_in bits [c*l+c-1:c*l] are tile l's chains.
proc top_plan::driving_port {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [regexp {^(BUF|INV|HB)} [[[$term getInst] getMaster] getName]]} {
        set next [[[$term getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc top_plan::tile_chains {master} {
  set chains 0
  foreach term [$master getMTerms] {
    if {[string match {scan_in\[*} [$term getName]]} {
      incr chains
    }
  }
  return $chains
}

proc top_plan::tile_lanes {block master} {
  set chains [tile_chains $master]
  set lanes {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set term [$inst findITerm "scan_in\[0\]"]
    set port [expr {$term eq "NULL" ? "" : [driving_port [$term getNet]]}]
    if {![regexp {^scan_in\[(\d+)\]$} $port -> bit] || $bit % $chains != 0} {
      error "top_plan: no scan_in port reaches [$inst getName] scan_in\[0\]"
    }
    dict set lanes [expr {$bit / $chains}] $inst
  }
  return $lanes
}

proc top_plan::compute {} {
  variable core_margin
  variable west_region
  variable east_margin
  variable column_channel
  variable middle_channel
  variable north_band
  variable south_band
  variable channel_limit
  variable x_grid
  variable y_grid
  variable strap_width
  variable strap_spacing
  variable strap_pitch
  variable strap_edge

  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster vfma_tile]
  if {$master eq "NULL"} {
    error "top_plan: no LEF master vfma_tile"
  }
  set tile_width [um [$master getWidth]]
  set tile_height [um [$master getHeight]]
  set lanes [tile_lanes $block $master]
  set lane_count [dict size $lanes]
  if {$lane_count == 0 || $lane_count % 2 != 0} {
    error "top_plan: $lane_count tiles, an even count is needed for two rows"
  }
  set columns [expr {$lane_count / 2}]

  # columns
  set column_pitch [snap_up [expr {$tile_width + $column_channel}] $x_grid]
  set first_x [snap_up [expr {$core_margin + $west_region}] $x_grid]
  set last_x [expr {$first_x + ($columns - 1) * $column_pitch}]
  set die_width [snap_up [expr {$last_x + $tile_width + $east_margin + $core_margin}] 0.054]

  # rows
  set south_y [snap_up [expr {$core_margin + $south_band}] $y_grid]
  set north_y [snap_near [expr {$south_y + $tile_height + $middle_channel}] $y_grid]
  set die_height [snap_up [expr {$north_y + $tile_height + $north_band + $core_margin}] 0.27]

  set middle [expr {$north_y - $south_y - $tile_height}]
  set gap [expr {$column_pitch - $tile_width}]
  if {$middle > $channel_limit || $gap > $channel_limit} {
    error "top_plan: channels of $gap um and $middle um exceed $channel_limit um"
  }

  set origins {}
  dict for {lane inst} $lanes {
    set column [expr {$lane / 2}]
    set x [expr {$first_x + $column * $column_pitch}]
    set y [expr {$lane % 2 == 0 ? $north_y : $south_y}]
    dict set origins $lane [list [$inst getName] $x $y]
  }

  # M7 strap pairs across each tile, VDD then VSS, centred on the tile, with the
  # first VDD centre line on an M7 track
  set pair_width [expr {2 * $strap_width + $strap_spacing}]
  set pairs [expr {int(floor(($tile_width - 2 * $strap_edge - $pair_width) / $strap_pitch)) + 1}]
  set span [expr {($pairs - 1) * $strap_pitch + $pair_width}]
  set first_centre [expr {($tile_width - $span + $strap_width) / 2.0}]
  set strap_offset [expr {0.016 + [snap_near [expr {$first_centre - 0.016}] 0.064]}]

  return [dict create \
    tile_width $tile_width tile_height $tile_height tile_chains [tile_chains $master] \
    lanes $lane_count columns $columns origins $origins \
    column_pitch $column_pitch column_gap $gap middle_channel $middle \
    first_x $first_x south_y $south_y north_y $north_y \
    die [lmap value [list 0 0 $die_width $die_height] {format %.3f $value}] \
    core [lmap value [list $core_margin $core_margin [expr {$die_width - $core_margin}] \
      [expr {$die_height - $core_margin}]] {format %.3f $value}] \
    strap_offset $strap_offset strap_pairs $pairs strap_pitch $strap_pitch \
    strap_width $strap_width strap_spacing $strap_spacing]
}

# Centre lines of the M7 straps over a tile, in tile coordinates
proc top_plan::strap_centres {plan net} {
  set offset [dict get $plan strap_offset]
  if {$net eq "VSS"} {
    set offset [expr {$offset + [dict get $plan strap_width] + [dict get $plan strap_spacing]}]
  }
  set centres {}
  for {set pair 0} {$pair < [dict get $plan strap_pairs]} {incr pair} {
    lappend centres [expr {$offset + $pair * [dict get $plan strap_pitch]}]
  }
  return $centres
}

# Stage 0 operand gates of the outer columns, by lane
proc top_plan::outer_gates {} {
  set last [expr {$::env(LANES) - 1}]
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^lane\\?\[(\d+)\\?\]\.u_operand_gate\.u_icg$} [$inst getName] -> lane] &&
        $lane in [list 0 1 [expr {$last - 1}] $last]} {
      dict set gates $lane [$inst getName]
    }
  }
  return [lsort -integer -stride 2 -index 0 $gates]
}

# A lane's stage 0 operand registers as timing objects, one name at a time,
# because a list of escaped names is quoted again
proc top_plan::lane_operand_registers {lane} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^lane\\\\?\\\[$lane\\\\?\\\]\\.s0_operand_" [$inst getName]]} {
      lappend registers [get_cells [$inst getName]]
    }
  }
  return $registers
}
