#!/bin/sh
# Flat setup at SS and hold at FF across both levels, in both modes \
status=0; \
for job in "func SS max" "func FF min" "shift SS max" "shift FF min"; do \
  CHECK_JOB="$job" CHECK_ARGS="$*" timeout 3600 sta -no_init -no_splash -exit "$0" || status=1; \
done; \
exit $status
# The shell runs the lines above, one session for each mode and corner, and Tcl
# reads them as one comment.

# usage: scripts/flat_timing.tcl -top TOP.v -tile TILE.v -sdc TOP.sdc
#          [-top_spef TOP.spef] [-tile_spef TILE.spef] [-top_module vfma_top] [-tile_module vfma_tile]
#          [-report_dir DIR]
set options [dict create -top "" -tile "" -sdc "" -top_spef "" -tile_spef "" \
  -top_module vfma_top -tile_module vfma_tile -report_dir ""]
set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
if {![info exists ::env(CHECK_JOB)] || [llength $arguments] % 2} {
  puts "FAIL flat_timing bad arguments: $arguments"
  exit 1
}
lassign $::env(CHECK_JOB) mode corner side
set check [expr {$side eq "max" ? "setup" : "hold"}]
set item "$check $mode $corner"
foreach {key value} $arguments {
  if {![dict exists $options $key]} {
    puts "FAIL flat_timing $item unknown option $key"
    exit 1
  }
  dict set options $key $value
}
foreach key {-top -tile -sdc -top_spef -tile_spef} {
  set file [dict get $options $key]
  if {($file ne "" || $key in {-top -tile -sdc}) && ![file readable $file]} {
    puts "FAIL flat_timing $item $key file '$file' is missing"
    exit 1
  }
}

# Libraries of the corner
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [lsort [glob $lib_dir/asap7sc7p5t_{AO,OA,SIMPLE}_{R,L,SL}VT_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_{R,L,SL}VT_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_{R,L,SL}VT_${corner}_nldm_220123.lib]] {
  read_liberty $file
}

# Netlists, the tile linked as a module of the top
read_verilog [dict get $options -tile]
read_verilog [dict get $options -top]
link_design [dict get $options -top_module]
set tiles [get_cells -hierarchical -quiet -filter "ref_name == [dict get $options -tile_module]"]

# Parasitics, the tile's once for each instance
if {[dict get $options -top_spef] ne ""} {
  read_spef [dict get $options -top_spef]
}
if {[dict get $options -tile_spef] ne ""} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] [dict get $options -tile_spef]
  }
}
set annotation [expr {[dict get $options -top_spef] eq "" && [dict get $options -tile_spef] eq "" ? "ideal wires" : "parasitics read"}]

# Constraints of the mode, clocks propagated
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc [dict get $options -sdc]
set_propagated_clock [all_clocks]

# Slack
set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
set failing [sta::endpoint_violation_count $side]
set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
if {![llength $paths] || $worst > 1e6} {
  puts "FAIL flat_timing $item no constrained paths ([llength $tiles] tiles)"
  exit 1
}
set path [lindex $paths 0]
set ends "[get_full_name [[[$path path] start_path] pin]] to [get_full_name [$path pin]]"
if {[dict get $options -report_dir] ne ""} {
  file mkdir [dict get $options -report_dir]
  report_checks -path_delay $side -group_path_count 10 -digits 1 \
    > [file join [dict get $options -report_dir] flat_${check}_${mode}_${corner}.rpt]
}
set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
puts [format "%s flat_timing %s worst slack %.1f ps, total %.1f ps, %d endpoints failing, %d tiles, %s (%s)" \
  $verdict $item $worst $total $failing [llength $tiles] $annotation $ends]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
