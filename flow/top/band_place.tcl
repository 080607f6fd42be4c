# Port registers placed in their bands under their own pins, ahead of global placement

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
set operands [place_band {operand_a* operand_b* operand_c*} input -1 8]
set results [place_band {res_data* res_flags*} output 0 5]
utl::info FLW 751 "Band placement: $operands stage 0 and $results stage 7 registers under their pins"
