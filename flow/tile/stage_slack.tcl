# Worst setup slack per pipeline cycle at the slow corner, for one saved stage (1_synth, 3_place, 4_cts)

source $::env(SCRIPTS_DIR)/load.tcl
set saved_stage $::env(TILE_SLACK_STAGE)
load_design $saved_stage.odb $saved_stage.sdc
if {[[lindex [[ord::get_db_block] getInsts] 0] isPlaced]} {
  estimate_parasitics -placement
}

# Endpoints by stage
# Cycle k ends at the D pins of the s<k>_* registers, and the stage 6 registers
# may carry their port's name (out_result). Cycle 7 starts in the tile and ends
# at the result ports.
set stage_pins [dict create]
foreach pin [all_registers -edge_triggered -data_pins] {
  if {[get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {[regexp {(?:^|[/.])s([1-6])_[^/]*$} [get_full_name $cell] -> cycle]} {
    dict lappend stage_pins "cycle $cycle" $pin
  } elseif {[regexp {(?:^|[/.])out_[^/]*$} [get_full_name $cell]]} {
    dict lappend stage_pins "cycle 6" $pin
  } else {
    dict lappend stage_pins "other registers" $pin
  }
}
dict set stage_pins "cycle 7 (to out_*)" [get_ports out_*]
dict set stage_pins "clock gate enables" [get_pins -hierarchical */ENA]
dict set stage_pins "scan enable" [get_pins -hierarchical */SE]

set report_name $::env(REPORTS_DIR)/stage_slack_$saved_stage.txt
set report [open $report_name w]
puts $report [format "%-20s %9s %10s  %s" cycle endpoints "slack/ps" "worst path"]
foreach group [lsort [dict keys $stage_pins]] {
  set pins [dict get $stage_pins $group]
  set path [find_timing_paths -to $pins -path_delay max -scenes slow -group_path_count 1]
  if {$path eq ""} {
    puts $report [format "%-20s %9d %10s  %s" $group [llength $pins] - "no path"]
    continue
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $report [format "%-20s %9d %10.1f  %s -> %s" $group [llength $pins] \
    [get_property $path slack] $start $end]
}

# Cycle 1 from the input ports alone, which carry the top's wire
set path ""
if {[dict exists $stage_pins "cycle 1"]} {
  set path [find_timing_paths -from [all_inputs] -to [dict get $stage_pins "cycle 1"] \
    -path_delay max -scenes slow -group_path_count 1]
}
if {$path ne ""} {
  puts $report [format "%-20s %9s %10.1f  %s -> %s" "in_* to s1" "" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
puts [exec cat $report_name]
