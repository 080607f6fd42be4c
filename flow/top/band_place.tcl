# Port registers placed in their bands under their own pins, ahead of global placement
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set row_count [expr {int(round([ord::dbu_to_microns [$core dy]] / $row_height))}]

proc port_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Flop behind a port through at most one inverter or buffer, either way round
proc port_flop {bterm direction} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[string match SDFH* $master] && (($direction eq "input" && $pin eq "D") || ($direction eq "output" && $pin eq "QN"))} {
        return $inst
      }
      if {[regexp {^(BUF|INV)} $master]} {
        if {$direction eq "input" && [$term isInputSignal]} {
          set next [[$inst findITerm Y] getNet]
        } elseif {$direction eq "output" && [$term isOutputSignal]} {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# Orientation of the row at a height
proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {abs([ord::dbu_to_microns [[$row getBBox] yMin]] - $y) < 0.001} {
      return [$row getOrient]
    }
  }
  error "band_place: no row at $y um"
}

# Each register goes under its pin, the pins of a column taking turns over a
# few rows, so that neighbours never share a site.
proc place_band {patterns direction first_row rows} {
  upvar site_width site_width row_height row_height core_x0 core_x0 core_y0 core_y0 row_count row_count
  set block [ord::get_db_block]
  set ports {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend ports [list [port_x $bterm] $bterm]
        break
      }
    }
  }
  set placed 0
  set index 0
  foreach entry [lsort -real -index 0 $ports] {
    lassign $entry x bterm
    set flop [port_flop $bterm $direction]
    if {$flop eq ""} {
      utl::error FLW 750 "No port register behind [$bterm getName]"
    }
    set row [expr {$first_row + ($index % $rows) * ($first_row < 0 ? -1 : 1)}]
    if {$first_row < 0} {
      set row [expr {$row_count + $row}]
    }
    set y [expr {$core_y0 + $row * $row_height}]
    set width [ord::dbu_to_microns [[$flop getMaster] getWidth]]
    set left [expr {$core_x0 + round(($x - $width / 2.0 - $core_x0) / $site_width) * $site_width}]
    $flop setOrient [row_orient $y]
    $flop setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu $y]
    $flop setPlacementStatus FIRM
    incr placed
    incr index
  }
  return $placed
}

# stage 0 operands in the top rows of the north band, stage 7 results and
# flags in the bottom rows of the south band
# Over a tile narrower than about 67.5 um, eight rows put a column's registers
# closer than an SDFHx1 is wide, so the compact outline takes nine.
set operand_rows [expr {[info exists ::env(TOP_OPERAND_ROWS)] ? $::env(TOP_OPERAND_ROWS) : 8}]
set operands [place_band {operand_a* operand_b* operand_c*} input -1 $operand_rows]
set results [place_band {res_data* res_flags*} output 0 5]
utl::info FLW 751 "Band placement: $operands stage 0 and $results stage 7 registers under their pins"

# Registers of one group packed row by row from a corner of a box, one site
# apart, so that a leaf buffer finds room beside them.
proc place_block {insts x0 x1 y0 direction} {
  upvar site_width site_width row_height row_height core_x0 core_x0 core_y0 core_y0
  set x $x0
  set y $y0
  foreach inst $insts {
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    if {$x + $width > $x1} {
      set x $x0
      set y [expr {$y + 2 * $direction * $row_height}]
    }
    set left [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
    $inst setOrient [row_orient $y]
    $inst setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    set x [expr {$left + $width + $site_width}]
  }
}

proc registers_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Decode's registers sit together under the operation pins, below the operand
# registers of the centre column. In run top-3 the placer spread them over 100 um,
# their gate's leaves followed, and they became the latest registers of the
# design (627 ps flat) with 86 ps of port register skew.
set operation_pins {}
foreach bterm [$block getBTerms] {
  if {[regexp {^op_} [$bterm getName]] && ![string match op_lane_mask* [$bterm getName]]} {
    lappend operation_pins [port_x $bterm]
  }
}
set decode [registers_matching u_decode.*]
set pins_middle [expr {[tcl::mathop::+ {*}$operation_pins] / double([llength $operation_pins])}]
set pins_low [expr {min([tcl::mathfunc::min {*}$operation_pins], $pins_middle - 6.0)}]
set pins_high [expr {max([tcl::mathfunc::max {*}$operation_pins], $pins_middle + 6.0)}]
set top_row_y [expr {$core_y0 + ($row_count - $operand_rows - 2) * $row_height}]
place_block $decode $pins_low $pins_high $top_row_y -1
utl::info FLW 770 [format "Decode: %d registers under the operation pins, %.1f to %.1f um" \
  [llength $decode] $pins_low $pins_high]

# The control pipeline's registers go in a block below decode's. Each of its
# stage gates drives one register per lane, and left to the placer they spread
# beside their lanes over the whole die, so that the gate's tree put them up to
# 40 ps after the tile flops at the tree stage. The long wires move to their
# paths into the lanes, which repair buffers like any other.
set control [registers_matching u_control_pipeline.*]
set control_row_y [expr {$core_y0 + ($row_count - $operand_rows - 12) * $row_height}]
place_block $control [expr {$pins_middle - 30.0}] [expr {$pins_middle + 30.0}] $control_row_y -1
utl::info FLW 777 [format "Control pipeline: %d registers below decode, %.1f to %.1f um" \
  [llength $control] [expr {$pins_middle - 30.0}] [expr {$pins_middle + 30.0}]]

# Room for clock leaves in the south band
# The band fills with result registers and their masks, and in run top-3 the
# axi_clk leaves of the register bank's flag registers, which sit there, found
# no free site nearer than 100 um (312 ps of clock slew). Holes of one row are
# kept free through placement and repair, every 10 um in two rows of the band,
# and the clock tree step opens them for its buffers.
set band_top [expr {[top_plan::snap_up [expr {$top_plan::core_margin + $top_plan::south_band}] $top_plan::y_grid]}]
set band_rows [expr {int(round(($band_top - $core_y0) / $row_height))}]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box yMin]] < $band_top} {
      lappend fixed [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}
set holes 0
foreach row [list [expr {$band_rows / 3}] [expr {2 * $band_rows / 3}]] {
  set y [expr {$core_y0 + $row * $row_height}]
  for {set x [expr {$core_x0 + 5.0}]} {$x + 2.0 < $core_x1} {set x [expr {$x + 10.0}]} {
    # A hole over a tap cell would leave the tap outside its row.
    set clear 1
    foreach box $fixed {
      lassign $box x0 y0 x1 y1
      if {$x0 < $x + 2.0 && $x1 > $x && $y0 < $y + $row_height && $y1 > $y} {
        set clear 0
        break
      }
    }
    if {!$clear} continue
    odb::dbBlockage_create $block [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] \
      [ord::microns_to_dbu [expr {$x + 2.0}]] [ord::microns_to_dbu [expr {$y + $row_height}]]
    incr holes
  }
}
utl::info FLW 771 "South band: $holes sites held for clock buffers in rows of [expr {$band_rows / 3}] and [expr {2 * $band_rows / 3}]"
