# Clock balance and timing repair after the clock tree

set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Late arrival of a clock's rising edge at a pin, in ps at the slow corner
proc slow_arrival {pin {clock core_clk}} {
  dict for {key time} [::clock_arrival::edges [lindex [[get_pins $pin] vertices] 0] rise max] {
    if {[lindex $key 0] eq $clock && [lindex $key 1] eq "slow"} {
      return [expr {$time * 1e12}]
    }
  }
  return ""
}

# Pin objects one name at a time, because a list of escaped names is quoted again
proc pin_objects {names} {
  return [lmap name $names {get_pins $name}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Tile pin balance
# Each column's tap drives its two tile clock pins directly. Pins that arrive
# early are padded one at a time up to the latest, so that every tile's flops
# see the same insertion.
set block [ord::get_db_block]
set pad_cell BUFx4_ASAP7_75t_SL
sta::worst_slack_cmd max
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tile_pins "[$inst getName]/core_clk"
  }
}
set latest [tcl::mathfunc::max {*}[lmap pin $tile_pins {slow_arrival $pin}]]
set tile_pads 0
for {set round 0} {$round < 8} {incr round} {
  set padded 0
  foreach pin $tile_pins {
    if {$latest - [slow_arrival $pin] < 15.0} continue
    insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $pin] -buffer_name core_clk_tile_pad_${round}_$padded
    incr padded
  }
  incr tile_pads $padded
  if {!$padded} break
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
set tile_arrivals [lmap pin $tile_pins {slow_arrival $pin}]
set target [expr {[mean $tile_arrivals] + $::env(TILE_CLOCK_INSERTION_PS)}]
utl::info FLW 744 [format "core_clk tile pins %.0f to %.0f ps after %d pads, tile flops about %.0f ps at SS" \
  [tcl::mathfunc::min {*}$tile_arrivals] [tcl::mathfunc::max {*}$tile_arrivals] $tile_pads $target]

# Register balance
# The top's registers hang under clock gates and leaf buffers of uneven depth.
# Each leaf net whose registers arrive early is padded by one buffer a round
# until it meets the tile flops' insertion. Late leaves stay as built.
proc core_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential] || [string match ICG* $master]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    dict lappend leaves [[$clock getNet] getName] "[$inst getName]/CLK"
  }
  return $leaves
}
set pads 0
for {set round 0} {$round < 10} {incr round} {
  set padded 0
  dict for {net pins} [core_leaves] {
    set arrivals [lmap pin $pins {slow_arrival $pin}]
    if {[lsearch $arrivals ""] >= 0 || $target - [mean $arrivals] < 15.0} continue
    set cell [expr {[llength $pins] > 12 ? "BUFx8_ASAP7_75t_SL" : $pad_cell}]
    insert_buffer -buffer_cell $cell -net [get_nets $net] -load_pins [pin_objects $pins] -buffer_name core_clk_leaf_pad_${round}_$padded
    incr padded
  }
  incr pads $padded
  if {!$padded} break
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
set arrivals {}
dict for {net pins} [core_leaves] {
  foreach pin $pins {
    set arrival [slow_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
}
set late [llength [lmap arrival $arrivals {expr {$arrival > $target + 50.0 ? 1 : [continue]}}]]
utl::info FLW 745 [format "core_clk registers %.0f to %.0f ps (mean %.0f) after %d leaf pads, %d more than 50 ps after the tile flops" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals] $pads $late]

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

# The clock gates moved to their registers, so their enable nets are long and
# unbuffered until the design is repaired again.
repair_design_helper

# Input ports must hold at a minimum delay of 0 into the band registers a few
# microns below their pins, which takes a delay of 30 to 80 ps on each of about
# 3,000 endpoints. The kit's hold cells serve that with far fewer instances than
# buffers, so they are freed for this repair.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing_helper -max_buffer_percent 50

detailed_placement
check_placement -verbose
estimate_parasitics -placement
