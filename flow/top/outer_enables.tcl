# Outer columns' stage 0 operand gates: enable setup at SS and hold into their
# registers at FF, in sign-off's functional mode on one flow variant's database
# and extraction. A report, not a check. One corner a session (CORNERS), since
# the SDC's port reference is chosen over every corner loaded.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] plan.tcl]
load_design 6_final.odb 6_final.sdc

set corners $::env(CORNERS)
if {[llength $corners] != 1} {
  utl::error FLW 812 "outer_enables: run with one corner, not $corners"
}
set corner [lindex $corners 0]
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
set ::SIGNOFF_MODE func
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set gates [top_plan::outer_gates]
if {[dict size $gates] != 4} {
  utl::error FLW 810 "outer_enables: [dict size $gates] outer columns' stage 0 gates, not 4"
}
dict for {lane name} $gates {
  set registers [top_plan::lane_operand_registers $lane]
  if {![llength $registers]} {
    utl::error FLW 813 "outer_enables: no stage 0 operand registers in lane $lane"
  }
  set data_pins {}
  foreach pin [get_pins -of_objects $registers -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {D SI}} {
      lappend data_pins $pin
    }
  }
  # A path object lasts only until the next timing query, so its figures are
  # read at once.
  set hold [lindex [find_timing_paths -path_delay min -to $data_pins] 0]
  if {$hold eq ""} {
    utl::error FLW 814 "outer_enables: no hold path into lane $lane's stage 0 registers"
  }
  set hold_slack [get_property $hold slack]
  set hold_end [get_property $hold endpoint]
  utl::info FLW 811 [format "%s at %s: lane %d gate clock %.1f ps, enable setup slack %.1f ps, registers' worst hold slack %.1f ps" \
    $::env(FLOW_VARIANT) $corner $lane [get_property [get_pins $name/CLK] arrival_max_rise] \
    [get_property [get_pins $name/ENA] slack_max] $hold_slack]
  if {$corner eq "slow"} {
    report_checks -path_delay max -through [get_pins $name/ENA] -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1
  } else {
    report_checks -path_delay min -to $hold_end -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1
  }
}
