# Clock balance and timing repair after the clock tree

set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Late arrival of a rising edge at a pin, in ps at the slow corner
proc slow_arrival {pin} {
  sta::worst_slack_cmd max
  dict for {key time} [::clock_arrival::edges [lindex [[get_pins $pin] vertices] 0] rise max] {
    if {[lindex $key 1] eq "slow"} {
      return [expr {$time * 1e12}]
    }
  }
  error "cts_repair: no clock arrives at $pin"
}

# Tap whose register branch clocks a register, found by walking up its clock net
proc register_tap {term} {
  upvar #0 tap_of_net tap_of_net
  set net [$term getNet]
  set walked {}
  while {$net ne "NULL" && ![info exists tap_of_net($net)]} {
    lappend walked $net
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      set tap_of_net($net) ""
      break
    }
    if {[regexp {^core_clk_tap_(\d+)_regs$} [$driver getName] -> tap]} {
      set tap_of_net($net) $tap
      break
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set pin [$driver findITerm $input]
    set net [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
  }
  set tap [expr {$net ne "NULL" && [info exists tap_of_net($net)] ? $tap_of_net($net) : ""}]
  foreach net $walked {
    set tap_of_net($net) $tap
  }
  return $tap
}

# Tile and register balance per tap
# The tile flops sit behind the tile's own insertion delay, so each tap's
# register branch is padded until its mean latency meets the tile pins' arrival
# plus that delay, or the tile branch when the registers arrive later.
set tile_insertion $::env(TILE_CLOCK_INSERTION_PS)
set block [ord::get_db_block]
array unset ::tap_of_net
set members {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  set tap [register_tap [sta::sta_to_db_pin $pin]]
  if {$tap ne ""} {
    dict lappend members $tap [get_full_name $pin]
  }
}
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set driver [lindex [lmap term [[[$inst findITerm core_clk] getNet] getITerms] {
      expr {[$term isOutputSignal] ? [[$term getInst] getName] : [continue]}
    }] 0]
    if {[regexp {^core_clk_tap_(\d+)$} $driver -> tap]} {
      dict lappend tile_pins $tap "[get_full_name [get_cells -quiet [$inst getName]]]/core_clk"
    }
  }
}
for {set round 0} {$round < 16} {incr round} {
  set padded 0
  dict for {tap pins} $members {
    if {![dict exists $tile_pins $tap]} continue
    set registers [tcl::mathop::/ [tcl::mathop::+ {*}[lmap pin $pins {slow_arrival $pin}]] [llength $pins]]
    set tiles [tcl::mathop::/ [tcl::mathop::+ {*}[lmap pin [dict get $tile_pins $tap] {slow_arrival $pin}]] \
      [llength [dict get $tile_pins $tap]]]
    set offset [expr {$registers - ($tiles + $tile_insertion)}]
    if {abs($offset) < 15.0} continue
    if {$offset < 0} {
      set loads [get_pins core_clk_tap_${tap}_regs/A]
    } else {
      set loads [get_pins [dict get $tile_pins $tap]]
    }
    set net [get_nets -of_objects [lindex $loads 0]]
    set box [[[ord::get_db_block] findInst core_clk_tap_${tap}_regs] getBBox]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_full_name $net] -load_pins $loads \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMax]]] \
      -buffer_name core_clk_tap_${tap}_pad_$round
    incr padded
  }
  if {!$padded} break
  estimate_parasitics -placement
}
dict for {tap pins} $members {
  if {![dict exists $tile_pins $tap]} continue
  set arrivals [lmap pin $pins {slow_arrival $pin}]
  utl::info FLW 744 [format "Tap %s: registers %.0f to %.0f ps (mean %.0f), tile pins %s ps, tile flops about %s ps at SS" \
    $tap [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [join [lmap pin [dict get $tile_pins $tap] {format %.0f [slow_arrival $pin]}] /] \
    [join [lmap pin [dict get $tile_pins $tap] {format %.0f [expr {[slow_arrival $pin] + $tile_insertion}]}] /]]
}

# axi_clk tree balance
# The axi_clk tree is small and arrives well before core_clk at the register
# bank, so a chain of delay buffers at its root brings its mean latency up to the
# core tree's. Both clocks cross between the bank and the core logic untimed by
# any synchronizer, so the two means must agree within a few buffer delays.
set axi_root [[[ord::get_db_block] findBTerm axi_clk] getNet]
set pad 0
while {$pad < 60} {
  set core_latency [mean_clock_arrival core_clk slow]
  set axi_latency [mean_clock_arrival axi_clk slow]
  if {$core_latency - $axi_latency < 15.0} break
  set loads [lmap term [$axi_root getITerms] {
    if {[$term isInputSignal]} { format %s/%s [[$term getInst] getName] [[$term getMTerm] getName] } else continue
  }]
  set pin_box [[lindex [[lindex [$axi_root getBTerms] 0] getBPins] 0] getBBox]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [$axi_root getName] -load_pins [get_pins $loads] \
    -location [list [expr {[ord::dbu_to_microns [$pin_box xMax]] + 2.0 + $pad}] [ord::dbu_to_microns [$pin_box yMin]]] \
    -buffer_name axi_clk_pad_$pad -net_name axi_clk_pad_$pad
  incr pad
  estimate_parasitics -placement
}
utl::info FLW 741 [format "axi_clk: %d pad buffers, mean latency %.1f ps against core_clk %.1f ps at SS" \
  $pad [mean_clock_arrival axi_clk slow] [mean_clock_arrival core_clk slow]]

# Port budgets from the built tree
source $::env(TOP_SDC)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
