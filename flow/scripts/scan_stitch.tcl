# Scan chains stitched by placement, one per scan_in/scan_out pair

set block [ord::get_db_block]
set max_chain_length 300

# Scan flops by location
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {![$inst isPlaced]} {
      utl::error FLW 720 "Scan flop [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  utl::error FLW 721 "The block has no scan_in ports"
}
set flop_count [llength $flops]
if {$flop_count > $chains * $max_chain_length} {
  utl::error FLW 722 "$flop_count scan flops need more than $chains chains of $max_chain_length"
}

# Port nets
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 723 "Port $name is missing"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# A scan output comes tied low from synthesis. Its tie cell, and any buffer in between,
# is removed once nothing else reads it.
proc free_output {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  $port disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend drivers [$pin getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    odb::dbNet_destroy $net
    set net NULL
    foreach driver $drivers {
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} {
          set net [$pin getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
  }
}

# Chains
# Each chain takes a vertical strip of the flops, climbs its left half and
# comes down its right half, so both of its ends lie at the south edge.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $flop_count / $chains}]
  set last [expr {($chain + 1) * $flop_count / $chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

  set net [port_net $block "scan_in\[$chain\]"]
  set length [llength $order]
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] length $length inverting [expr {$length % 2 ? "yes" : "no"}]"
  foreach entry $order {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName].scan"]
      [$flop findITerm QN] connect $net
    }
    puts $report "  [$flop getName]"
  }
  free_output $block "scan_out\[$chain\]"
  [$block findBTerm "scan_out\[$chain\]"] connect $net
}
close $report
utl::info FLW 724 "Scan: $flop_count flops stitched into $chains chains"
