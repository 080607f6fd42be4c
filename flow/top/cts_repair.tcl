# Clock balance and timing repair after the clock tree
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] plan.tcl]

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

proc pin_location {pin} {
  set box [[$pin getInst] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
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

# Pads each early group by one buffer a round, with the command pad, until the
# mean arrival of its registers is within 15 ps of the target. groups returns a
# dict of pin lists; the number of pads is returned. Arrivals are those of clock.
proc pad_to_target {rounds groups pad prefix {clock core_clk}} {
  upvar target target
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set padded 0
    dict for {key pins} [$groups] {
      set arrivals [lmap pin $pins {slow_arrival $pin $clock}]
      if {[lsearch $arrivals ""] >= 0 || $target - [mean $arrivals] < 15.0} continue
      {*}$pad $key $pins ${prefix}_${round}_$padded
      incr padded
    }
    incr total $padded
    if {!$padded} break
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
  return $total
}

# Register balance
# The top's registers hang under clock gates and leaf buffers of uneven depth.
# Each leaf net whose registers arrive early is padded by one buffer a round
# until it meets the tile flops' insertion. Late leaves stay as built. The
# leaves of both clocks are listed; each padding pass reads one clock's
# arrivals and skips the other's leaves, which have none.
proc register_leaves {} {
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

# Gates with a designed tree (clock_trunk.tcl) are padded ahead of the gate, so
# that the gate's own clock comes as late as its registers allow. Their leaves
# are then left to the loop below only if they are still early.
proc designed_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set pins {}
    foreach term [$gated getITerms] {
      if {![$term isInputSignal]} continue
      set leaf [$term getInst]
      if {[string first "[$inst getName]_leaf_" [$leaf getName]] != 0} {
        set pins {}
        break
      }
      foreach load [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend pins "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
    }
    if {[llength $pins]} {
      dict set gates [$inst getName] $pins
    }
  }
  return $gates
}
proc pad_gate {cell gate pins name} {
  insert_buffer -buffer_cell $cell -load_pins [get_pins $gate/CLK] -buffer_name $name
}
set gate_pads [pad_to_target 12 designed_gates [list pad_gate $pad_cell] core_clk_gate_pad]
dict for {gate pins} [designed_gates] {
  set arrivals [lmap pin $pins {slow_arrival $pin}]
  utl::info FLW 746 [format "%s: gate clock %.0f ps, registers %.0f to %.0f ps" $gate \
    [slow_arrival $gate/CLK] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
utl::info FLW 747 "$gate_pads pads ahead of [dict size [designed_gates]] designed clock gates"

proc pad_leaf {cell net pins name} {
  set cell [expr {[llength $pins] > 12 ? "BUFx8_ASAP7_75t_SL" : $cell}]
  insert_buffer -buffer_cell $cell -net [get_nets $net] -load_pins [pin_objects $pins] -buffer_name $name
}
set pads [pad_to_target 10 register_leaves [list pad_leaf $pad_cell] core_clk_leaf_pad]
set arrivals {}
dict for {net pins} [register_leaves] {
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
# The bank's gated read registers come about 70 ps after the mean, so padding
# also stops before they would pass the tile flops' insertion by 10 ps: in run
# top-4's first tree they stood at 600 ps, past the flat insertion cap.
set axi_root [[[ord::get_db_block] findBTerm axi_clk] getNet]
set pad 0
while {$pad < 60} {
  set core_latency [mean_clock_arrival core_clk slow]
  set axi_latency [mean_clock_arrival axi_clk slow]
  if {$core_latency - $axi_latency < 15.0} break
  set axi_arrivals {}
  foreach pin [all_registers -clock axi_clk -clock_pins] {
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
      if {[lindex $key 0] eq "axi_clk" && [lindex $key 1] eq "slow"} {
        lappend axi_arrivals [expr {$time * 1e12}]
      }
    }
  }
  if {[tcl::mathfunc::max {*}$axi_arrivals] + 22.0 > $target + 10.0} break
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

# The root padding stops at the bank's late gated read registers, which left
# its ungated leaves about 100 ps before them: in run top-4 the lane_disable
# registers came at 452.6 ps flat, the early end of a 140.6 ps flat skew
# (limit 100 ps). The axi_clk leaves are padded as the core_clk leaves are,
# up to the tile flops' insertion.
set axi_pads [pad_to_target 10 register_leaves [list pad_leaf $pad_cell] axi_clk_leaf_pad axi_clk]
set axi_arrivals {}
foreach pin [all_registers -clock axi_clk -clock_pins] {
  set arrival [slow_arrival [get_full_name $pin] axi_clk]
  if {$arrival ne ""} {
    lappend axi_arrivals $arrival
  }
}
utl::info FLW 783 [format "axi_clk registers %.0f to %.0f ps after %d leaf pads" \
  [tcl::mathfunc::min {*}$axi_arrivals] [tcl::mathfunc::max {*}$axi_arrivals] $axi_pads]

# Port budgets from the built tree
source $::env(TOP_SDC)
estimate_parasitics -placement

# Broadcast trunks
# op_valid and decode's outputs reach every column: op_valid the enable logic of
# each lane's operand gate in the north band, decode's outputs the control pins
# on the top edge of every tile. Left to repair, they were single wires of up to
# 300 um, or buffers that drove 500 to 850 um (up to 998 ps of slew at a tile
# pin in run top-3). Each gets a trunk instead: one repeater over each column in
# the north band for the north row, and one in the middle channel for the south
# row, fed by a drop buffer in the channel next to the driver. Each repeater
# drives the next one and its column's loads. Loads with no place in a column
# stay on the driver.
set plan [top_plan::compute]
set ::plan_first_x [dict get $plan first_x]
set ::plan_pitch [dict get $plan column_pitch]
set ::plan_columns [dict get $plan columns]
set ::plan_tile_width [dict get $plan tile_width]
set ::north_trunk_y [expr {[dict get $plan north_y] + [dict get $plan tile_height] + 2.5}]
set ::south_trunk_y [expr {[dict get $plan south_y] + [dict get $plan tile_height] + [dict get $plan middle_channel] / 2.0}]
set ::trunk_cell BUFx16f_ASAP7_75t_SL
set ::trunk_nets {}
set ::trunk_repeaters 0

proc column_of {x} {
  upvar #0 plan_first_x first_x plan_pitch pitch plan_columns columns
  return [expr {max(0, min($columns - 1, int(floor(($x - $first_x) / $pitch))))}]
}

# A block's pin by its own shape, any other pin by its cell
proc term_location {term} {
  if {![[[$term getInst] getMaster] isBlock]} {
    return [pin_location $term]
  }
  set box [$term getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Where a load belongs: the column and row of the tile pin or operand gate that
# it is, or that its cell drives directly; "" for a load with no such place
proc load_home {term} {
  upvar #0 north_trunk_y north_y
  set anchors [list $term]
  set inst [$term getInst]
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend anchors $load
        }
      }
    }
  }
  foreach anchor $anchors {
    set cell [$anchor getInst]
    lassign [term_location $anchor] x y
    if {[[$cell getMaster] isBlock]} {
      return [list [column_of $x] [expr {$y > $north_y - 20.0 ? "north" : "south"}]]
    }
    if {[regexp {u_operand_gate\.u_icg$} [$cell getName]]} {
      return [list [column_of $x] north]
    }
  }
  return ""
}

# Buffers on the net of a driver pin go, so that it drives its loads again
proc strip_buffers {driver} {
  set removed {}
  set frontier [list [$driver getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
          lappend removed [$inst getName]
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  foreach name $removed {
    remove_buffers [get_cells $name]
  }
  return [llength $removed]
}

# One chain along a row, outwards from two columns that the chain's own net
# already serves: east of the first and west of the second. homes maps a
# column to its load pin names.
proc row_chain {net east_of west_of homes y prefix} {
  upvar #0 plan_first_x first_x plan_pitch pitch plan_columns columns trunk_cell cell \
    trunk_nets trunk_nets trunk_repeaters repeaters
  foreach step {1 -1} {
    set current $net
    set first [expr {$step > 0 ? $east_of + 1 : $west_of - 1}]
    for {set column $first} {$column >= 0 && $column < $columns} {incr column $step} {
      set pins {}
      dict for {home names} $homes {
        if {($step > 0 && $home >= $column) || ($step < 0 && $home <= $column)} {
          lappend pins {*}$names
        }
      }
      if {![llength $pins]} break
      set x [expr {$first_x + ($column + 0.5) * $pitch}]
      insert_buffer -buffer_cell $cell -net $current -load_pins [pin_objects $pins] \
        -location [list $x $y] -buffer_name ${prefix}_$column -net_name ${prefix}_${column}_net
      set current [get_nets -of_objects [lindex [pin_objects $pins] 0]]
      lappend trunk_nets $current
      incr repeaters
    }
  }
}

proc broadcast_trunk {driver prefix} {
  upvar #0 north_trunk_y north_y south_trunk_y south_y plan_first_x first_x plan_pitch pitch \
    plan_tile_width tile_width trunk_cell cell trunk_nets trunk_nets trunk_repeaters repeaters
  set removed [strip_buffers $driver]
  set north {}
  set south {}
  foreach term [[$driver getNet] getITerms] {
    if {![$term isInputSignal]} continue
    set home [load_home $term]
    if {$home eq ""} continue
    set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
    dict lappend [lindex $home 1] [lindex $home 0] $name
  }
  lassign [pin_location $driver] x y
  # The driver's own net stays open to repair, which sizes the driver and may
  # buffer it: the resizer stops on a dont_touch net that it wants to repair.
  set net [get_nets -of_objects [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
  set column [column_of $x]
  if {[dict size $north]} {
    row_chain $net $column $column $north $north_y ${prefix}_north
  }
  if {[dict size $south]} {
    # The south row's loads go down the two channels beside the driver's
    # column, each with one buffer at its mouth in the north band and one in
    # the middle channel. The east pair serves the driver's column and the
    # next, the west pair the column before, and each chain runs on from there.
    set east {}
    set west {}
    dict for {home names} $south {
      if {$home >= $column} {
        dict set east $home $names
      } else {
        dict set west $home $names
      }
    }
    foreach side {east west} {
      set homes [set $side]
      if {![dict size $homes]} continue
      set west_column [expr {$side eq "east" ? $column : $column - 1}]
      set channel_x [expr {$first_x + ($west_column + 1) * $pitch - ($pitch - $tile_width) / 2.0}]
      set pins {}
      dict for {home names} $homes {
        lappend pins {*}$names
      }
      set drop $net
      foreach {level y_drop} [list 1 $north_y 2 $south_y] {
        insert_buffer -buffer_cell $cell -net $drop -load_pins [pin_objects $pins] \
          -location [list $channel_x $y_drop] -buffer_name ${prefix}_${side}_drop_$level \
          -net_name ${prefix}_${side}_drop_${level}_net
        set drop [get_nets -of_objects [lindex [pin_objects $pins] 0]]
        lappend trunk_nets $drop
        incr repeaters
      }
      row_chain $drop [expr {$west_column + 1}] $west_column $homes $south_y ${prefix}_south
    }
  }
  utl::info FLW 773 [format "%s: %d buffers removed, trunks to %d north and %d south columns" \
    $prefix $removed [dict size $north] [dict size $south]]
}

# op_valid, from its port buffer
set valid_net [[[ord::get_db_block] findBTerm op_valid] getNet]
set valid_buffer ""
foreach term [$valid_net getITerms] {
  if {[$term isInputSignal] && [regexp {^BUF} [[[$term getInst] getMaster] getName]]} {
    set valid_buffer [$term getInst]
  }
}
if {$valid_buffer eq "" || [llength [$valid_net getITerms]] != 1} {
  utl::error FLW 774 "op_valid has no port buffer of its own"
}
broadcast_trunk [$valid_buffer findITerm Y] op_valid_trunk

# Decode's outputs and the core reset, from the logic driver of each tile control
# pin, found through buffers from lane 0's pin
set tiles [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach pin_name {in_format[0] in_format[1] in_round[0] in_round[1] in_negate_product in_negate_addend core_rst_n} {
  set drivers {}
  foreach tile $tiles {
    set net [[$tile findITerm $pin_name] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver $term }
      }
      if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] || [[$driver getInst] getPlacementStatus] in {FIRM LOCKED}} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver ne "" && $driver ni $drivers} {
      lappend drivers $driver
    }
  }
  set index 0
  foreach driver $drivers {
    broadcast_trunk $driver [string map {[ _ ] {}} $pin_name]_trunk_$index
    incr index
  }
}
foreach net $::trunk_nets {
  set_dont_touch $net
}
utl::info FLW 775 "Broadcast trunks: $::trunk_repeaters repeaters"
estimate_parasitics -placement

# Enables of the stage 0 operand gates
# Each is an AND of op_valid and the lane's mask bit. The mask pin stands over
# the lane's column and op_valid arrives on its trunk, so the AND moves to the
# drivers of its inputs there. An enable that still runs far gets a repeater
# every 110 um, kept from repair until global routing. With all operation pins
# in one channel (run top-3) the enables ran up to 300 um and missed setup by
# 50 ps.
set repeater_cell BUFx12f_ASAP7_75t_SL
set repeater_pitch 110.0
set repeaters 0
dict for {gate pins} [designed_gates] {
  if {![regexp {u_operand_gate} $gate]} continue
  set enable [[[ord::get_db_block] findInst $gate] findITerm ENA]
  # Buffers that earlier repair put on the wire go, back to the logic driver.
  set removed {}
  set net [$enable getNet]
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    set loads [llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? 1 : [continue]}}]]
    if {$loads != 1} break
    lappend removed [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  foreach name $removed {
    set cell [get_cells $name]
    if {[llength $cell] == 1} {
      remove_buffers $cell
    }
  }
  set net [$enable getNet]
  set driver_pin ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver_pin $term }
  }
  set logic [$driver_pin getInst]
  if {[llength [[$driver_pin getNet] getITerms]] == 2} {
    set xs {}
    set ys {}
    foreach term [$logic getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
      foreach source [[$term getNet] getITerms] {
        if {[$source isOutputSignal]} {
          lassign [pin_location $source] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      $logic setLocation [ord::microns_to_dbu [mean $xs]] [ord::microns_to_dbu [mean $ys]]
    }
  }
  lassign [pin_location $driver_pin] x0 y0
  lassign [pin_location $enable] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $repeater_pitch)) - 1}]
  set load [get_pins $gate/ENA]
  for {set index $count} {$index >= 1} {incr index -1} {
    set fraction [expr {double($index) / ($count + 1)}]
    set name [string map {\\ {} [ {} ] {} . _} $gate]_enable_$index
    insert_buffer -buffer_cell $repeater_cell -load_pins $load \
      -location [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]] \
      -buffer_name $name -net_name ${name}_net
    # The tool appends a number to the name, so the new repeater is found as the
    # driver of the load's net.
    set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
    if {[llength $driver] != 1 || [get_property [get_cells -of_objects $driver] ref_name] ne $repeater_cell} {
      utl::error FLW 749 "No repeater drives [get_full_name $load] after insertion"
    }
    set_dont_touch [get_nets -of_objects $driver]
    set load [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    incr repeaters
  }
  set_dont_touch [get_nets -of_objects $load]
}
utl::info FLW 748 "$repeaters repeaters on the stage 0 operand gates' enables"
estimate_parasitics -placement

# The clock gates moved to their registers, so their enable nets are long and
# unbuffered until the design is repaired again.
repair_design_helper

# Outer columns' operand gates
# op_valid reaches the outer columns' stage 0 operand gates over the longest
# trunk, and in release 1.0 lane 0's enable missed setup by 8.7 ps flat. A gate
# whose enable is short here gets one more clock buffer (about 14 ps at SS), as
# ECO 1 did, but only while its registers keep setup into their tile: lane 1's
# had 8.0 ps in release 1.1. Hold is repaired below with the rest.
set outer_gates [top_plan::outer_gates]
if {[info exists ::env(TOP_OUTER_GATE_PAD)]} {
  if {[dict size $outer_gates] != 4} {
    utl::error FLW 821 "Found [dict size $outer_gates] outer columns' operand gates, not 4"
  }
  set enable_limit 40.0
  set register_margin 10.0
  dict for {lane gate} $outer_gates {
    set enable [get_property [get_pins $gate/ENA] slack_max]
    set registers [top_plan::lane_operand_registers $lane]
    if {![llength $registers]} {
      utl::error FLW 823 "No stage 0 operand registers in lane $lane"
    }
    set before [slow_arrival $gate/CLK]
    if {$enable >= $enable_limit} {
      utl::info FLW 820 [format "Lane %d stage 0 operand gate: enable slack %.1f ps, no pad" $lane $enable]
      continue
    }
    insert_buffer -buffer_cell $::env(TOP_OUTER_GATE_PAD) -load_pins [get_pins $gate/CLK] \
      -buffer_name core_clk_outer_gate_pad_$lane
    estimate_parasitics -placement
    set register_slack [get_property [lindex [find_timing_paths -from $registers -path_delay max] 0] slack]
    if {$register_slack < $register_margin} {
      set pad [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $gate/CLK]] -filter "direction == output"]]
      if {[llength $pad] != 1 || [get_property $pad ref_name] ne $::env(TOP_OUTER_GATE_PAD)} {
        utl::error FLW 822 "No outer pad drives $gate/CLK"
      }
      remove_buffers $pad
      estimate_parasitics -placement
      utl::info FLW 820 [format "Lane %d stage 0 operand gate: enable slack %.1f ps, pad taken out again (registers %.1f ps with it)" \
        $lane $enable $register_slack]
      continue
    }
    utl::info FLW 820 [format "Lane %d stage 0 operand gate: enable slack %.1f ps before its pad, %.1f ps after, gate clock %.1f to %.1f ps, registers %.1f ps" \
      $lane $enable [get_property [get_pins $gate/ENA] slack_max] $before [slow_arrival $gate/CLK] $register_slack]
  }
}

# Input ports must hold at a minimum delay of 0 into the band registers a few
# microns below their pins, which takes a delay of 30 to 80 ps on each of about
# 3,000 endpoints. The kit's hold cells serve that with far fewer instances than
# buffers, so they are freed for this repair.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing_helper -max_buffer_percent 50

# Hold that repair leaves
# The resizer puts no hold buffer on a path whose driver has a setup miss on any
# other path, which left decode's format registers 70 ps short behind their
# ports (tree stage of run top-4). Each such endpoint gets delay cells of its
# own, as long as its own setup slack allows them.
set hold_cell HB4xp67_ASAP7_75t_L
set mended 0
for {set round 0} {$round < 3} {incr round} {
  set added 0
  foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100 -endpoint_path_count 1 -slack_max -1] {
    set pin [get_property $path endpoint]
    if {![llength [get_cells -quiet -of_objects $pin]]} continue
    set need [expr {-[get_property $path slack] + 5.0}]
    set setup_path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {$setup_path eq ""} continue
    set setup [get_property $setup_path slack]
    set count [expr {int(ceil($need / 40.0))}]
    if {$setup < 100.0 * $count} continue
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name hold_mend_${round}_$added
      incr added
    }
  }
  incr mended $added
  if {!$added} break
  estimate_parasitics -placement
}
utl::info FLW 778 "Hold: $mended delay cells at endpoints that repair left"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Outer gate enables at the tree stage, against the SDC's port reference
dict for {lane gate} $outer_gates {
  set path [lindex [find_timing_paths -to [get_pins $gate/ENA] -path_delay max] 0]
  utl::info FLW 824 [format "Lane %d stage 0 operand gate enable: setup slack %.1f ps, gate clock %.1f ps at SS" \
    $lane [get_property $path slack] [slow_arrival $gate/CLK]]
}
