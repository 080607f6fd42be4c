# ECO 1 on release 1.0's routed top: a clock buffer ahead of lane 0's stage 0 operand gate
#
# The enable of a stage 0 operand gate (op_valid & op_lane_mask[l]) has the
# operation port's budget, and each gate sits at the head of its own leaf
# buffers, so its clock pin comes about 70 ps before its registers'. At the
# west end of the op_valid trunk that left lane 0's gate 8.7 ps short of setup
# against the flat port reference in release 1.0. A second buffer after the
# gate's clock pad gives the enable more of the cycle at SS. The gate's 192
# operand registers come that much later too: their operand inputs gain it,
# their paths into the tile, 250 ps clear, lose it, and so do the scan paths
# that enter them from registers of lane 1's gate, whose hold at FF had 15.2 ps
# in release 1.0. A BUFx4 took that and 0.3 ps more in this stage's third
# trial; the kit's Liberty tables give a BUFx4f about 18 ps at SS and 10 at FF
# on this net, against 24 and 15 for the BUFx4 (eco/buffer_delays.sh), so the
# stage uses a BUFx4f. Lane 1's gate (0.5 ps clear) is left alone, because its
# registers' paths into the tile have only 8 ps.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Sign-off's functional mode, for the reports
set ::SIGNOFF_MODE func
source $::env(TOP_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set lanes {0}
set buffer_cell BUFx4f_ASAP7_75t_SL

# The gates, by lane
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^lane\\?\[(\d+)\\?\]\.u_operand_gate\.u_icg$} [$inst getName] -> lane] && $lane in $lanes} {
    dict set gates $lane $inst
  }
}
if {[dict size $gates] != [llength $lanes]} {
  utl::error FLW 800 "ECO 1: found the stage 0 operand gates of lanes [dict keys $gates], not of lanes $lanes"
}

proc gate_report {label} {
  foreach {lane gate} $::gates {
    set name [$gate getName]
    set clock_pin [get_pins $name/CLK]
    set enable_pin [get_pins $name/ENA]
    utl::info FLW 801 [format "ECO 1 %s: lane %d gate clock %.1f ps late at SS, enable setup slack %.1f ps, hold slack %.1f ps" \
      $label $lane [get_property $clock_pin arrival_max_rise] \
      [get_property $enable_pin slack_max] [get_property $enable_pin slack_min]]
  }
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
gate_report "before"
foreach {lane gate} $gates {
  report_checks -path_delay max -through [get_pins [$gate getName]/ENA] -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1
}

global_route -start_incremental

# Filler sites for each buffer
# The buffer takes the run of fillers in one row that lies nearest the gate's
# clock pin, so that no placed cell moves. The fillers it covers are removed and
# the rest of the run is filled again.
proc is_filler {inst} {
  foreach pattern $::env(FILL_CELLS) {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc filler_site {x y width radius} {
  global block
  set rows {}
  foreach inst [$block getInsts] {
    if {![is_filler $inst]} continue
    lassign [$inst getLocation] fx fy
    if {abs($fx - $x) > $radius || abs($fy - $y) > $radius} continue
    dict lappend rows $fy [list $fx [expr {$fx + [[$inst getMaster] getWidth]}] $inst]
  }
  set best ""
  set best_distance ""
  set site [[lindex [$block getRows] 0] getSite]
  set step [$site getWidth]
  dict for {row_y fillers} $rows {
    set runs {}
    set run {}
    foreach filler [lsort -integer -index 0 $fillers] {
      if {[llength $run] && [lindex $run end 1] != [lindex $filler 0]} {
        lappend runs $run
        set run {}
      }
      lappend run $filler
    }
    lappend runs $run
    foreach run $runs {
      set start [lindex $run 0 0]
      set end [lindex $run end 1]
      if {$end - $start < $width} continue
      set origin [expr {$x - $width / 2}]
      set origin [expr {$start + (($origin - $start) / $step) * $step}]
      set origin [expr {min(max($origin, $start), $end - $width)}]
      set distance [expr {abs($origin + $width / 2 - $x) + abs($row_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set covered {}
        foreach filler $run {
          if {[lindex $filler 1] > $origin && [lindex $filler 0] < $origin + $width} {
            lappend covered [lindex $filler 2]
          }
        }
        set best [list $origin $row_y [[lindex $run 0 2] getOrient] $covered]
        set best_distance $distance
      }
    }
  }
  return $best
}

set master [[ord::get_db] findMaster $buffer_cell]
set new_nets {}
foreach {lane gate} $gates {
  set clock_term [$gate findITerm CLK]
  set clock_net [$clock_term getNet]
  set box [$clock_term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set site [filler_site $x $y [$master getWidth] [ord::microns_to_dbu 10]]
  if {$site eq ""} {
    utl::error FLW 802 "ECO 1: no filler run for $buffer_cell within 10 um of [$gate getName]"
  }
  lassign $site origin_x origin_y orient covered
  foreach filler $covered {
    odb::dbInst_destroy $filler
  }
  set name eco1_gate_clock_$lane
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [$gate getName]/CLK] \
    -buffer_name $name -net_name $name -location [list [ord::dbu_to_microns $origin_x] [ord::dbu_to_microns $origin_y]]]]
  $buffer setOrient $orient
  $buffer setLocation $origin_x $origin_y
  $buffer setPlacementStatus FIRM
  utl::info FLW 803 [format "ECO 1: %s (%s) at (%.3f, %.3f) %s ahead of %s on %s, %d fillers removed" \
    [$buffer getName] $buffer_cell [ord::dbu_to_microns $origin_x] [ord::dbu_to_microns $origin_y] $orient \
    [$gate getName] [$clock_net getName] [llength $covered]]
  lappend new_nets [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]
}
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
check_placement -verbose
global_connect

# The clock net that each buffer splits loses its wires and is routed again with the new net
foreach net $new_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 804 "ECO 1: nets routed again: [lmap net $new_nets {$net getName}]"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco1_drc.rpt -verbose 1 -droute_end_iter 64]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}

# Routing again over the ECO round's routing, the router can stop with DRT-1231
# on a pin far from the change: lane 8's stage 0 register SE pin in run top-7
# and in this stage's first trial. The net on such a pin loses its wires too,
# and routing starts again, up to three times.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  if {$message ne "DRT-1231" || ![llength $pins] || $attempt == 3} {
    error $message
  }
  foreach {match pin_name} $pins {
    set term [$block findITerm $pin_name]
    if {$term eq "NULL"} {
      error "ECO 1: pin $pin_name of DRT-1231 not found"
    }
    set net [$term getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend new_nets $net
    utl::info FLW 806 "ECO 1: [$net getName] on $pin_name routed again after DRT-1231"
  }
}
# The router's own view of the released database holds 45 M1 and M2 spacing
# markers between clock nets and the supply rails, away from this change, which
# it keeps through all its iterations (this stage's second trial) and which
# sign-off's DRC passed on release 1.0. A marker may stay only on nets and cells
# that this stage did not touch.
set touched [lmap net $new_nets {$net getName}]
lappend touched [$buffer getName]
set channel [open $::env(REPORTS_DIR)/6_eco1_drc.rpt]
set markers [regexp -all -inline {srcs:([^\n]*)} [read $channel]]
close $channel
set own 0
foreach {match sources} $markers {
  foreach source $sources {
    if {[regsub {^(net|inst):} $source {} name] && $name in $touched} {
      incr own
    }
  }
}
utl::info FLW 807 "ECO 1: the router leaves [expr {[llength $markers] / 2}] markers, $own of them on nets or cells of this change"
if {$own > 0} {
  utl::error FLW 805 "ECO 1: detailed routing left $own violations on the changed nets"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
