# core_clk trunk and H-tree of vfma_top, built ahead of clock tree synthesis
source [file join [file dirname [info script]] plan.tcl]

set plan [top_plan::compute]
set block [ord::get_db_block]
set db [ord::get_db]

set trunk_buffer BUFx16f_ASAP7_75t_SL
set tap_buffer BUFx16f_ASAP7_75t_SL
set repeater_spacing 120.0

# Trunk wires get double spacing on the layers they run on, at the layers'
# minimum width. The technology's width table allows 0.032, 0.16, 0.288, 0.416
# and 0.544 um on M6 and M7 and the router does not hold to it: in run top-5,
# where resistance-aware assignment put the trunk on M6 and M7, the double
# width of 0.064 um broke M6.W.3 and M7.W.3 at sign-off's drc.
create_ndr -name clock_trunk -width {M6 0.032 M7 0.032} -spacing {M6 0.064 M7 0.064}

# Taps sit where each column's west channel meets the middle channel.
set tile_width [dict get $plan tile_width]
set gap [dict get $plan column_gap]
set middle_y [expr {[dict get $plan south_y] + [dict get $plan tile_height] \
  + [dict get $plan middle_channel] / 2.0}]
set taps {}
for {set column 0} {$column < [dict get $plan columns]} {incr column} {
  lappend taps [expr {[dict get $plan first_x] + $column * [dict get $plan column_pitch] - $gap / 2.0}]
}
lassign [dict get $plan die] die_x0 die_y0 die_x1 die_y1
set root_x [expr {([lindex $taps 0] + [lindex $taps end]) / 2.0}]

proc add_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  assign_ndr -ndr clock_trunk -net [$output getName]
  return $output
}

# Sinks of core_clk before anything moves
set port_net [[$block findBTerm core_clk] getNet]
set sinks [$port_net getITerms]

# Trunk from the west pin along the middle channel to the root. A buffer right
# at the pin takes the port's weak driver off the long wire.
set net [add_buffer core_clk_entry $trunk_buffer 2.0 $middle_y $port_net]
set stages [expr {int(ceil(($root_x - 2.0) / $repeater_spacing))}]
for {set stage 1} {$stage < $stages} {incr stage} {
  set net [add_buffer core_clk_trunk_$stage $trunk_buffer [expr {2.0 + $stage * ($root_x - 2.0) / $stages}] $middle_y $net]
}
set root [add_buffer core_clk_root $trunk_buffer $root_x $middle_y $net]

# Binary tree over the taps, one buffer at the middle of each group
proc branch {net xs level middle_y} {
  upvar tap_nets tap_nets trunk_buffer trunk_buffer tap_buffer tap_buffer
  if {[llength $xs] == 1} {
    set x [lindex $xs 0]
    lappend tap_nets [list $x [add_buffer core_clk_tap_[llength $tap_nets] $tap_buffer $x $middle_y $net]]
    return
  }
  set half [expr {([llength $xs] + 1) / 2}]
  foreach group [list [lrange $xs 0 [expr {$half - 1}]] [lrange $xs $half end]] {
    if {[llength $group] == 1} {
      branch $net $group $level $middle_y
    } else {
      set x [expr {([lindex $group 0] + [lindex $group end]) / 2.0}]
      set name core_clk_branch_${level}_[string map {. _} [format %.0f $x]]
      branch [add_buffer $name $trunk_buffer $x $middle_y $net] $group [expr {$level + 1}] $middle_y
    }
  }
}
set tap_nets {}
branch $root $taps 1 $middle_y

# A tap net ends on two tiles' 0.084 um M4 clock pins. In the compact top
# (run compact-top-1) global routing found no free track for the trunk's double
# spacing beside lane 8's and lane 9's pins, dropped the rule there and then
# stopped (GRT-0183), so the compact outline routes its tap nets at the
# default rule and keeps the trunk's rule up to the taps.
if {[info exists ::env(TOP_TAP_RULE)] && $::env(TOP_TAP_RULE) eq "default"} {
  foreach tap $tap_nets {
    [lindex $tap 1] setNonDefaultRule NULL
  }
}

# Every sink moves to the tap of the nearest column. The tile clock pins stay on
# the tap net itself. The registers and clock gates go behind one buffer for the
# north half and one for the south half of each column, placed in the column's
# channel at the height of their sinks, so that the tree builder sees only them
# and the tile pins keep the shortest path. The two sides are balanced after
# the tree.
proc nearest_tap {tap_nets x gap tile_width} {
  set best ""
  foreach tap $tap_nets {
    lassign $tap tap_x tap_net
    set distance [expr {abs($x - ($tap_x + $gap / 2.0 + $tile_width / 2.0))}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}
# Clock gates sit where the placer left them, near their enable logic and up to
# 300 um from their registers. Each moves to the centre of its registers, so that
# it joins the tap of their column and its tree stays local.
foreach sink $sinks {
  set inst [$sink getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set xs {}
  set ys {}
  foreach term [$gated getITerms] {
    if {![$term isInputSignal]} continue
    set box [[$term getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs]} {
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
}

# Registers {term x y} split at the median of their longer side until each group
# has at most size members within span um. Decode's registers lie up to 85 um
# apart, which one leaf in order of x left at 153 ps of clock slew.
proc bisect {members size span} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set dx [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
  set dy [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {[llength $members] == 1 || ([llength $members] <= $size && max($dx, $dy) <= $span)} {
    return [list $members]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [bisect [lrange $sorted $half end] $size $span]]
}

# Every gate takes the tile's gate cell, which has a shorter enable setup.
# The stage 0 operand gates and decode's gate are enabled straight from the
# operation ports, 519 ps into the cycle, so their clock must come as late as
# their registers allow. The tree builder and the leaf padding below put up to
# nine levels (230 ps) under them in run top-2. Each gets a designed tree of two
# levels instead: the gate drives one BUFx12f per group of up to 24 registers
# within 30 um, and the balance pads ahead of the gate.
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
set leaf_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set leaf_size 24
set leaf_span 30.0
set designed {}
foreach sink $sinks {
  set inst [$sink getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster $gate_master
  set name [$inst getName]
  if {![regexp {^(lane\\?\[[0-9]+\\?\]\.u_operand_gate|u_decode\.u_gate)\.u_icg$} $name]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach term [$gated getITerms] {
    if {![$term isInputSignal]} continue
    set box [[$term getInst] getBBox]
    lappend loads [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set leaf 0
  foreach members [bisect $loads $leaf_size $leaf_span] {
    set buffer [odb::dbInst_create $block $leaf_master ${name}_leaf_$leaf]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    $buffer setLocation [expr {$x - [$leaf_master getWidth] / 2}] [expr {$y - [$leaf_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    [$buffer findITerm A] connect $gated
    set net [odb::dbNet_create $block ${name}_leaf_${leaf}_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach member $members {
      set term [lindex $member 0]
      $term disconnect
      $term connect $net
    }
    incr leaf
  }
  lappend designed $gated
}
utl::info FLW 742 "Clock gates: [llength $designed] with designed trees of up to $leaf_size registers a leaf"

set groups {}
foreach sink $sinks {
  set box [[$sink getInst] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set tap [nearest_tap $tap_nets $x $gap $tile_width]
  if {[[[$sink getInst] getMaster] isBlock]} {
    dict lappend groups [list $tap tile] $sink
  } else {
    dict lappend groups [list $tap [expr {$y > $middle_y ? "north" : "south"}]] [list $sink $y]
  }
}
set register_nets {}
set trunk_cells [lmap inst [$block getInsts] {
  expr {[string match core_clk_* [$inst getName]] ? $inst : [continue]}
}]
dict for {key members} $groups {
  lassign $key tap side
  lassign $tap tap_x tap_net
  if {$side eq "tile"} {
    foreach sink $members {
      $sink disconnect
      $sink connect $tap_net
    }
    continue
  }
  set ys [lmap member $members {lindex $member 1}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set name [string map {_clock {}} [$tap_net getName]]_$side
  set net [add_buffer $name $tap_buffer $tap_x $y $tap_net]
  lappend register_nets $net
  lappend trunk_cells [$block findInst $name]
  foreach member $members {
    set sink [lindex $member 0]
    $sink disconnect
    $sink connect $net
  }
}

# The trunk cells are legalized once and then fixed, because the middle channel
# is full of bus repeaters and a later legalization moved the register buffers
# of two taps by over 100 um.
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# Trees below the taps and under every clock gate. Without the list the tree
# builder would buffer the trunk again, and a gated net left out gets no tree.
set clock_nets [lmap net $register_nets {$net getName}]
lappend clock_nets [[[$block findBTerm axi_clk] getNet] getName]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL" && $gated ni $designed} {
      lappend clock_nets [$gated getName]
    }
  }
}
# The tree builder splits the net list at spaces, so it gets the bare names.
# Leaves are clustered as in the tile: in run top-2 leaf nets of the control
# pipeline spanned up to 160 um under one buffer and broke the clock slew limit.
set ::env(CTS_ARGS) [list -clk_nets [join $clock_nets " "] -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 20 -sink_clustering_max_diameter 30 -buf_list $::env(CTS_BUF_LIST)]
utl::info FLW 740 "Clock trunk: entry buffer and [expr {$stages - 1}] repeaters, root at [format %.1f $root_x] um,\
  [llength $tap_nets] taps, [llength $sinks] sinks moved"

# The sites held in the south band open for the tree's buffers.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set opened 0
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL" && ![$blockage isSoft] && [[$blockage getBBox] getDY] == $row_height} {
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
utl::info FLW 776 "Clock trunk: $opened held sites opened for the tree"
