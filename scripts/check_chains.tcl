#!/bin/sh
# Scan chains of one level after stitching \
CHECK_ARGS="$*" timeout 900 openroad -no_init -no_splash -exit "$0" || exit 1; exit 0
# The shell runs the line above, and Tcl reads it as the end of the comment.

# usage: scripts/check_chains.tcl DESIGN.odb|DESIGN.def [ORDER_FILE]
set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
set design [lindex $arguments 0]
set order_file [lindex $arguments 1]
set max_length 300
if {$design eq "" || ![file readable $design]} {
  puts "FAIL chains input '$design' is missing"
  exit 1
}
source [file join [file dirname [info script]] read_layout.tcl]
set block [read_layout $design]
set failures 0

proc verdict {ok line} {
  if {!$ok} {
    incr ::failures
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] chains $line"
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

# Port behind an input pin, through buffers, inverters and clock gates
proc source_port {pin} {
  set net [$pin getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 200} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return "none"
}

# Scan loads of a net: SI pins, block scan inputs and scan output ports, seen
# through buffers and inverters, each with the number of inverters passed
proc scan_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending end] net inversions
    set pending [lrange $pending 0 end-1]
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
        lappend found [list port [$port getName] $inversions]
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set pin_name [[$pin getMTerm] getName]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        if {[string match scan_in* $pin_name]} {
          lappend found [list block $pin $inversions]
        }
      } elseif {[is_buffer $inst]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$inversions + [is_inverter $inst]}]]
        }
      } elseif {$pin_name eq "SI"} {
        lappend found [list flop $inst $inversions]
      }
    }
  }
  return $found
}

# Registers of this level
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} {
    verdict 0 "register [$inst getName] ($master) has no scan input"
  }
}

# Chains, followed from each scan input port
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  puts "FAIL chains no scan_in ports in $design"
  exit 1
}
if {$order_file ne ""} {
  set order [open $order_file w]
}
array set chain_of {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set name "scan_in\[$chain\]"
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    verdict 0 "chain $chain $name is not connected"
    continue
  }
  set members {}
  set links {}
  set tiles {}
  set end ""
  set inversions 0
  set problem ""
  while {$problem eq "" && $end eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set problem "[expr {[llength $loads] ? "forks" : "stops"}] after [expr {[llength $members] ? [[lindex $members end] getName] : $name}]"
      break
    }
    lassign [lindex $loads 0] kind target passed
    incr inversions $passed
    if {$kind eq "port"} {
      set end $target
      set tail $passed
    } elseif {$kind eq "block"} {
      # A tile's own chain passes the top untouched, from port bit
      # chains * lane + chain to the tile's pin of that chain
      set inst [$target getInst]
      set pin_name [[$target getMTerm] getName]
      lappend tiles "[$inst getName]/$pin_name"
      set tile_instance [$inst getName]
      set tile_chains [llength [lsearch -all [lmap term [[$inst getMaster] getMTerms] {$term getName}] scan_in*]]
      set output [$inst findITerm [string map {scan_in scan_out} $pin_name]]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        set problem "ends in [$inst getName]/$pin_name"
      } else {
        set net [$output getNet]
      }
    } else {
      if {[info exists chain_of($target)]} {
        set problem "meets [$target getName] again (chain $chain_of($target))"
        break
      }
      set chain_of($target) $chain
      lappend members $target
      lappend links $passed
      # SDFH has only QN, so each flop inverts
      incr inversions
      set net [[$target findITerm QN] getNet]
      if {$net eq "NULL"} {
        set problem "stops at [$target getName]"
      }
    }
  }
  if {$problem ne ""} {
    verdict 0 "chain $chain $problem"
    continue
  }

  # Clock domain and scan enable of every member
  set clocks {}
  set enables {}
  foreach flop $members {
    set clock [source_port [$flop findITerm CLK]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set enable [source_port [$flop findITerm SE]]
    if {$enable ni $enables} {
      lappend enables $enable
    }
  }
  set length [llength $members]
  set inverting [expr {$inversions % 2 ? "yes" : "no"}]
  set expected "scan_out\[$chain\]"
  if {[llength $tiles]} {
    set ok [expr {$length == 0 && [llength $tiles] == 1 && $end eq $expected \
      && [lindex $tiles 0] eq "$tile_instance/scan_in\[[expr {$chain % $tile_chains}]\]"}]
    verdict $ok "chain $chain $name -> [join $tiles { -> }] -> $end, $length own flops"
  } else {
    set ok [expr {$length > 0 && $length <= $max_length && $end eq $expected \
      && [llength $clocks] == 1 && [lindex $clocks 0] in {core_clk axi_clk} \
      && $enables eq {scan_en}}]
    verdict $ok "chain $chain $name -> $end length $length (limit $max_length) clock [join $clocks ,] enable [join $enables ,] inverting $inverting"
  }
  if {[info exists order]} {
    puts $order "chain $chain $name $end length $length inverting $inverting tail $tail"
    foreach flop $members passed $links {
      puts $order "  [$flop getName] $passed"
    }
  }
}
if {[info exists order]} {
  close $order
}

# Every scan flop on exactly one chain
set loose {}
foreach flop $flops {
  if {![info exists chain_of($flop)]} {
    lappend loose [$flop getName]
  }
}
verdict [expr {[llength $loose] == 0}] \
  "[expr {[llength $flops] - [llength $loose]}] of [llength $flops] scan flops on a chain[expr {[llength $loose] ? ", not [join [lrange $loose 0 4] {, }]" : ""}]"
exit [expr {$failures ? 1 : 0}]
