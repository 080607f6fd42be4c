#!/bin/sh
# SLVT share of the standard cells of one level \
CHECK_ARGS="$*" timeout 600 openroad -no_init -no_splash -exit "$0" || exit 1; exit 0
# The shell runs the line above, and Tcl reads it as the end of the comment.

# usage: scripts/check_vt_mix.tcl DESIGN.odb|DESIGN.def [LIMIT_PCT]
set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
set design [lindex $arguments 0]
set limit [expr {[llength $arguments] > 1 ? [lindex $arguments 1] : 35.0}]
if {$design eq "" || ![file readable $design]} {
  puts "FAIL vt_mix input '$design' is missing"
  exit 1
}
source [file join [file dirname [info script]] read_layout.tcl]
set block [read_layout $design]

# Cells by flavour
# Fill, tap and decap cells are left out, and so are hardened blocks, whose
# own cells are counted at their level.
set counts [dict create L 0 SL 0 R 0 SRAM 0]
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[regexp {^(FILL|TAP|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
    puts "FAIL vt_mix cell $name of [$inst getName] has no flavour suffix"
    exit 1
  }
  dict incr counts $flavour
  incr total
}
if {$total == 0} {
  puts "FAIL vt_mix no standard cells in $design"
  exit 1
}

# Report
set share [expr {100.0 * [dict get $counts SL] / $total}]
dict for {flavour count} $counts {
  puts [format "INFO vt_mix %-4s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s vt_mix [$block getName] SLVT %.1f%% of %d cells (limit %.0f%%)" $verdict $share $total $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
