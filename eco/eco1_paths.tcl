# ECO 1's paths, before and after: lane 0's and lane 1's stage 0 gate enables
# (setup at SS) and the scan path from lane 1's s0_operand_a[9] into lane 0's
# s0_operand_c[16] (hold at FF), in sign-off's functional mode on the flow's
# database and extraction of one flow variant (eco: release 1.0, eco1: after
# the ECO). A report, not a check: make eco1-paths runs it on both, once with
# the slow corner alone and once with the fast, since the port reference
# (at_mean_arrival) is chosen over every corner loaded, and sign-off loads one.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# The extraction goes first, so that the SDC chooses its reference on it
set corners $::env(CORNERS)
if {[llength $corners] != 1} {
  utl::error FLW 812 "eco1_paths: run with one corner, not $corners"
}
set corner [lindex $corners 0]
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
set ::SIGNOFF_MODE func
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
foreach lane {0 1} {
  set gate [$block findInst "lane\\\[$lane\\\].u_operand_gate.u_icg"]
  if {$gate eq "NULL"} {
    utl::error FLW 810 "eco1_paths: no stage 0 gate in lane $lane"
  }
  set name [$gate getName]
  utl::info FLW 811 [format "%s at %s: lane %d gate clock %.1f ps late, enable setup slack %.1f ps, hold slack %.1f ps" \
    $::env(FLOW_VARIANT) $corner $lane [get_property [get_pins $name/CLK] arrival_max_rise] \
    [get_property [get_pins $name/ENA] slack_max] [get_property [get_pins $name/ENA] slack_min]]
  if {$corner ne "slow"} continue
  report_checks -path_delay max -through [get_pins $name/ENA] -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1
}
if {$corner eq "fast"} {
  report_checks -path_delay min -from [get_cells {lane\[1\].s0_operand_a\[9\]$_DFF_P_}] \
    -to [get_pins {lane\[0\].s0_operand_c\[16\]$_DFF_P_/SI}] -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
}
