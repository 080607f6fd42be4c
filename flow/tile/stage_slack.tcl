# Worst setup slack at SS and hold slack at FF per pipeline cycle, for one saved stage (1_synth to 6_final)

source $::env(SCRIPTS_DIR)/load.tcl
set saved_stage $::env(TILE_SLACK_STAGE)
load_design $saved_stage.odb $saved_stage.sdc

# Parasitics
# The routed tile's SPEF is read once per corner. Read once without a corner,
# it left hold at FF 2 ps off.
set spef $::env(RESULTS_DIR)/$saved_stage.spef
if {[file exists $spef]} {
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} elseif {[[lindex [[ord::get_db_block] getInsts] 0] isPlaced]} {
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
puts $report [format "%-20s %9s %9s %9s  %s" cycle endpoints "setup/ps" "hold/ps" "worst setup endpoint"]
foreach group [lsort [dict keys $stage_pins]] {
  set pins [dict get $stage_pins $group]

  # Path ends live only until the next search, so each is read at once.
  set setup "-"
  set end "no path"
  set path [find_timing_paths -to $pins -path_delay max -scenes slow -group_path_count 1]
  if {$path ne ""} {
    set setup [format %.1f [get_property $path slack]]
    set end [get_full_name [get_property $path endpoint]]
  }
  set hold "-"
  set path [find_timing_paths -to $pins -path_delay min -scenes fast -group_path_count 1]
  if {$path ne ""} {
    set hold [format %.1f [get_property $path slack]]
  }
  puts $report [format "%-20s %9d %9s %9s  %s" $group [llength $pins] $setup $hold $end]
}

# Cycle 1 from the input ports alone, which carry the top's wire
set path ""
if {[dict exists $stage_pins "cycle 1"]} {
  set path [find_timing_paths -from [all_inputs] -to [dict get $stage_pins "cycle 1"] \
    -path_delay max -scenes slow -group_path_count 1]
}
if {$path ne ""} {
  puts $report [format "%-20s %9s %9.1f %9s  %s" "in_* to s1" "" [get_property $path slack] "" \
    [get_full_name [get_property $path endpoint]]]
}

# Clock arrival at the flops, late edge at SS with the derates
set arrivals [lmap pin [all_registers -edge_triggered -clock_pins] {get_property $pin arrival_max_rise}]
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
puts $report [format "clock at %d flops, SS: %.1f to %.1f ps, skew %.1f ps" [llength $arrivals] \
  $earliest $latest [expr {$latest - $earliest}]]
close $report
puts [exec cat $report_name]
