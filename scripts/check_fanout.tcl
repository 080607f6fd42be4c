#!/bin/sh
# Register fanout through buffers and inverters \
CHECK_ARGS="$*" timeout 1800 openroad -no_init -no_splash -exit "$0" || exit 1; exit 0
# The shell runs the line above, and Tcl reads it as the end of the comment.

# usage: scripts/check_fanout.tcl NETLIST.v|DESIGN.odb [TOP] [LIMIT]
set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
set design [lindex $arguments 0]
set top [expr {[llength $arguments] > 1 ? [lindex $arguments 1] : "vfma_tile"}]
set limit [expr {[llength $arguments] > 2 ? [lindex $arguments 2] : 64}]
if {$design eq "" || ![file readable $design]} {
  puts "FAIL fanout input '$design' is missing"
  exit 1
}

# Design
suppress_message ORD 2011
suppress_message ODB 227
suppress_message ODB 394
if {[string match *.odb $design]} {
  read_db $design
} else {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_verilog $design
  link_design $top
}
set block [ord::get_db_block]

# Loads behind one net
# Buffers, inverters and the kit's HB delay cells are looked through. Clock and
# scan pins are not loads, and ports are not cells.
proc count_loads {net visited_name} {
  upvar 1 $visited_name visited
  set loads 0
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[info exists visited($net)]} {
      continue
    }
    set visited($net) 1
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$pin getMTerm] getName] ni {CLK SE SI}} {
        incr loads
      }
    }
  }
  return $loads
}

# Registers
set fanouts {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    continue
  }
  array unset visited
  set loads 0
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      incr loads [count_loads [$pin getNet] visited]
    }
  }
  lappend fanouts [list [$inst getName] $loads]
}
if {![llength $fanouts]} {
  puts "FAIL fanout no registers found in $design"
  exit 1
}

# Report
set fanouts [lsort -integer -decreasing -index 1 $fanouts]
set over 0
foreach entry $fanouts {
  if {[lindex $entry 1] > $limit} {
    incr over
  }
}
foreach entry [lrange $fanouts 0 9] {
  lassign $entry name loads
  puts "[expr {$loads > $limit ? "FAIL" : "PASS"}] fanout $name $loads"
}
puts "[expr {$over ? "FAIL" : "PASS"}] fanout registers over $limit: $over of [llength $fanouts]"
exit [expr {$over ? 1 : 0}]
