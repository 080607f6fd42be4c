# Post-route repair of the compact top: the released stage, with its detailed
# route started again after DRT-1231

# In run compact-top-2 the stage's router stopped in its second optimization
# pass with DRT-1231 on lane 3's stage 0 register SE pin, which the repair had
# not touched, as ECO 1's router did on release 1.0's top. The net on such a pin
# loses its wires, and routing starts again, up to three times.
#
# Its second attempt ended after 64 iterations with 357 markers, 312 of them the
# clock tree's own double spacing on M1 and M2 beside clock cells and rails
# (runs/f1-router-markers.rst reads the same kind in ECO 1). The nets keep the
# wires that the rule gave them, and the stage's router holds them to the
# technology's spacing, as sign-off's routing check does.
rename detailed_route detailed_route_once
proc detailed_route {args} {
  set block [ord::get_db_block]
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  utl::info FLW 826 "ECO: $cleared nets routed at the default rule"
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route_once {*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} return
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {$message ne "DRT-1231" || ![llength $pins] || $attempt == 3} {
      error $message
    }
    foreach {match pin_name} $pins {
      set term [$block findITerm $pin_name]
      if {$term eq "NULL"} {
        error "ECO: pin $pin_name of DRT-1231 not found"
      }
      set net [$term getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      utl::info FLW 825 "ECO: [$net getName] on $pin_name routed again after DRT-1231"
    }
  }
}

# The stage loads the design without the platform's dont-use list, so in run
# compact-top-2 its repair put hold cells (HB1xp67) in as wire and load-slew
# buffers, and five of them broke the capacitance limit. The repair of slew and
# capacitance keeps to the list, and hold repair gets the hold cells back, as
# in the tree stage.
rename repair_design repair_design_once
proc repair_design {args} {
  set_dont_use $::env(DONT_USE_CELLS)
  repair_design_once {*}$args
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
}

source [file join [file dirname [info script]] .. top eco.tcl]
