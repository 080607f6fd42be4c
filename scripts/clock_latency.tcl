#!/bin/sh
# Flat clock insertion delay and skew over both levels at SS \
CHECK_ARGS="$*" timeout 3600 sta -no_init -no_splash -exit "$0" || exit 1; exit 0
# The shell runs the line above, and Tcl reads it as the end of the comment.

# usage: scripts/clock_latency.tcl -top TOP.v -tile TILE.v -sdc TOP.sdc
#          [-top_spef TOP.spef] [-tile_spef TILE.spef] [-top_module vfma_top] [-tile_module vfma_tile]
set options [dict create -top "" -tile "" -sdc "" -top_spef "" -tile_spef "" \
  -top_module vfma_top -tile_module vfma_tile]
set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
if {[llength $arguments] % 2} {
  puts "FAIL clock_latency arguments are not option and value pairs: $arguments"
  exit 1
}
foreach {key value} $arguments {
  if {![dict exists $options $key]} {
    puts "FAIL clock_latency unknown option $key"
    exit 1
  }
  dict set options $key $value
}
foreach key {-top -tile -sdc -top_spef -tile_spef} {
  set file [dict get $options $key]
  if {($file ne "" || $key in {-top -tile -sdc}) && ![file readable $file]} {
    puts "FAIL clock_latency $key file '$file' is missing"
    exit 1
  }
}

# Libraries, slow corner
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [lsort [glob $lib_dir/asap7sc7p5t_{AO,OA,SIMPLE}_{R,L,SL}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_{R,L,SL}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_{R,L,SL}VT_SS_nldm_220123.lib]] {
  read_liberty $file
}

# Netlists, the tile linked as a module of the top
read_verilog [dict get $options -tile]
read_verilog [dict get $options -top]
link_design [dict get $options -top_module]
set tiles [get_cells -hierarchical -quiet -filter "ref_name == [dict get $options -tile_module]"]
puts "INFO clock_latency [llength $tiles] instances of [dict get $options -tile_module]"

# Parasitics, the tile's once for each instance
if {[dict get $options -top_spef] ne ""} {
  read_spef [dict get $options -top_spef]
}
if {[dict get $options -tile_spef] ne ""} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] [dict get $options -tile_spef]
  }
}
if {[dict get $options -top_spef] eq "" && [dict get $options -tile_spef] eq ""} {
  puts "INFO clock_latency no parasitics read, wires are ideal"
}

# Constraints in functional mode, clocks propagated
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc [dict get $options -sdc]
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Arrival of the rising clock at every register, clock gates aside
# Arrivals are taken from the clock port, so the port's own arrival is subtracted.
set port_arrival {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set vertex [lindex [$source vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    dict set port_arrival [get_name $clock] [expr {$path eq "NULL" ? 0.0 : [$path arrival]}]
  }
}
set tile_paths [lmap tile $tiles {string cat [get_full_name $tile] /}]
set registers {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [$pin instance] ref_name]]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL" || ![regexp {\S+ \S+ (\S+) \^ \(clock prop} [$late tag] -> clock]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set offset [dict get $port_arrival $clock]
  set name [get_full_name $pin]
  set level top
  foreach prefix $tile_paths {
    if {[string first $prefix $name] == 0} {
      set level tile
      break
    }
  }
  lappend registers [list $name $clock $level \
    [expr {([$late arrival] - $offset) * 1e12}] [expr {([$early arrival] - $offset) * 1e12}]]
}
if {![llength $registers]} {
  puts "FAIL clock_latency no clocked registers"
  exit 1
}

# Report
set failures 0
proc verdict {ok line} {
  if {!$ok} {
    incr ::failures
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] clock_latency $line"
}

foreach group [lsort -unique [lmap entry $registers {list [lindex $entry 1] [lindex $entry 2]}]] {
  lassign $group clock level
  set members [lsearch -all -inline -index 1 [lsearch -all -inline -index 2 $registers $level] $clock]
  set lates [lmap entry $members {lindex $entry 3}]
  set earlies [lmap entry $members {lindex $entry 4}]
  puts [format "INFO clock_latency %-8s %-4s %6d registers, late %6.1f to %6.1f ps, early from %6.1f ps" \
    $clock $level [llength $members] [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] \
    [tcl::mathfunc::min {*}$earlies]]
}

set by_late [lsort -real -index 3 $registers]
foreach entry [lrange $by_late 0 2] {
  puts [format "INFO clock_latency earliest %s %.1f ps" [lindex $entry 0] [lindex $entry 3]]
}
foreach entry [lreverse [lrange $by_late end-2 end]] {
  puts [format "INFO clock_latency latest %s %.1f ps" [lindex $entry 0] [lindex $entry 3]]
}

# Skew is the spread of late arrivals, so the derate does not count as skew.
set max_latency 595
set max_skew 100
set latest [lindex $by_late end]
set earliest [lindex $by_late 0]
set latency [lindex $latest 3]
set skew [expr {[lindex $latest 3] - [lindex $earliest 3]}]
set spread [expr {$latency - [tcl::mathfunc::min {*}[lmap entry $registers {lindex $entry 4}]]}]
foreach pin $unclocked {
  verdict 0 "register clock pin $pin has no clock arrival"
}
verdict [expr {$latency <= $max_latency}] \
  [format "insertion delay %.1f ps at %s (limit %d ps)" $latency [lindex $latest 0] $max_latency]
verdict [expr {$skew <= $max_skew}] \
  [format "skew %.1f ps over %d registers of both levels (limit %d ps, %.1f ps with derates)" \
    $skew [llength $registers] $max_skew $spread]
exit [expr {$failures ? 1 : 0}]
