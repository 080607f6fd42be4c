# Post-route repair of the compact top: the released stage, with its detailed
# route started again after DRT-1231

# In run compact-top-2 the stage's router stopped in its second optimization
# pass with DRT-1231 on lane 3's stage 0 register SE pin, which the repair had
# not touched, as ECO 1's router did on release 1.0's top. The net on such a pin
# loses its wires, and routing starts again, up to three times.
rename detailed_route detailed_route_once
proc detailed_route {args} {
  set block [ord::get_db_block]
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

source [file join [file dirname [info script]] .. top eco.tcl]
