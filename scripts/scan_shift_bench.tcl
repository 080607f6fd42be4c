# Netlist and chain tables for tb/vfma_scan_tb.sv, from a stitched layout and its chain order
# Run by scripts/scan_shift.sh in OpenROAD with CHECK_ARGS="DESIGN ORDER_FILE OUT_DIR".

lassign $::env(CHECK_ARGS) design order_file out_dir
source [file join [file dirname [info script]] read_layout.tcl]
set block [read_layout $design]

# Chain order
# Every chain flop is renamed after its place, so that the bench can reach it
# without the netlist writer's escaping of hierarchical names.
set chains {}
set order [open $order_file]
while {[gets $order line] >= 0} {
  if {[regexp {^chain (\d+) \S+ \S+ length (\d+) inverting \S+ tail (\d+)} $line -> chain length tail]} {
    dict set chains $chain [dict create length $length tail $tail links {}]
  } elseif {[regexp {^  (\S+) (\d+)$} $line -> name count]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "chain $chain member $name is not in $design"
    }
    set index [llength [dict get $chains $chain links]]
    $inst rename scan_chain_${chain}_$index
    dict with chains $chain {
      lappend links $count
    }
  } else {
    error "unread line in $order_file: $line"
  }
}
close $order
if {![dict size $chains]} {
  error "no chains in $order_file"
}

# Netlist without physical cells
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out_dir/netlist.v

# Hardened blocks stand as empty shells, so their chains are left to their own run.
set shells [open $out_dir/shells.v w]
set seen {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" || [$master getName] in $seen} {
    continue
  }
  lappend seen [$master getName]
  set pins {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$term getName]
    set base [regsub {\[\d+\]$} $name ""]
    set bit [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : -1}]
    set direction [expr {[$term getIoType] eq "OUTPUT" ? "output" : "input"}]
    if {![dict exists $pins $base] || $bit > [dict get $pins $base top]} {
      dict set pins $base [dict create top $bit direction $direction]
    }
  }
  puts $shells "module [$master getName] ([join [dict keys $pins] {, }]);"
  dict for {base pin} $pins {
    set range [expr {[dict get $pin top] >= 0 ? "\[[dict get $pin top]:0\] " : ""}]
    puts $shells "  [dict get $pin direction] $range$base;"
  }
  puts $shells "endmodule"
}
close $shells

# Ports of the design
set ports {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set base [regsub {\[\d+\]$} $name ""]
  set bit [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : -1}]
  if {![dict exists $ports $base] || $bit > [dict get $ports $base top]} {
    dict set ports $base [dict create top $bit direction [$port getIoType]]
  }
}

# Sizes
set maximum 1
dict for {chain data} $chains {
  set maximum [expr {max($maximum, [dict get $data length])}]
}
set sizes [open $out_dir/scan_sizes.svh w]
puts $sizes "localparam int CHAINS = [dict size $chains];"
puts $sizes "localparam int MAX_LENGTH = $maximum;"
puts $sizes "localparam int SCAN_WIDTH = [expr {[dict get $ports scan_in top] + 1}];"
close $sizes

# Design instance, chain tables and flop access
set access [open $out_dir/scan_access.svh w]
set connections {}
set pattern_bit 0
dict for {base port} $ports {
  set width [expr {[dict get $port top] + 1}]
  if {[dict get $port direction] eq "OUTPUT"} {
    if {$base eq "scan_out"} {
      lappend connections ".scan_out(scan_data_out)"
    }
  } elseif {$base eq "scan_in"} {
    lappend connections ".scan_in(scan_data_in)"
  } elseif {$base eq "scan_en"} {
    lappend connections ".scan_en(scan_enable)"
  } elseif {[string match *clk $base]} {
    lappend connections ".$base\(clock)"
  } elseif {[string match *rst_n $base]} {
    lappend connections ".$base\(1'b1)"
  } else {
    set width [expr {max($width, 1)}]
    lappend connections ".$base\(held_inputs\[[expr {$pattern_bit + $width - 1}]:$pattern_bit\])"
    incr pattern_bit $width
  }
}
puts $access "localparam int HELD_WIDTH = [expr {max($pattern_bit, 1)}];"
puts $access "logic \[HELD_WIDTH-1:0\] held_inputs;"
puts $access "[$block getName] dut (\n  [join $connections ",\n  "]\n);"

puts $access "initial begin"
dict for {chain data} $chains {
  set length [dict get $data length]
  set links [dict get $data links]
  puts $access "  chain_length\[$chain\] = $length;"
  # Parity from a flop's state to scan_out: its own QN, the tail, and each later
  # flop with the inverters in front of it
  set parity [expr {1 + [dict get $data tail]}]
  for {set index [expr {$length - 1}]} {$index >= 0} {incr index -1} {
    puts $access "  out_parity\[$chain\]\[$index\] = [expr {$parity % 2}];"
    incr parity [expr {1 + [lindex $links $index]}]
  }
  puts $access "  in_parity\[$chain\] = [expr {$length ? [lindex $links 0] % 2 : 0}];"
}
puts $access "end"

foreach {task body} {
  sample_state {state[%1$d][%2$d] = ~dut.scan_chain_%1$d_%2$d.QN;}
  sample_data {data[%1$d][%2$d] = dut.scan_chain_%1$d_%2$d.D;}
  sample_clock {clocked[%1$d][%2$d] = dut.scan_chain_%1$d_%2$d.CLK;}
} {
  puts $access "task automatic $task\();"
  dict for {chain data} $chains {
    for {set index 0} {$index < [dict get $data length]} {incr index} {
      puts $access "  [format $body $chain $index]"
    }
  }
  puts $access "endtask"
}
close $access
puts "INFO scan_shift [dict size $chains] chains, longest $maximum, netlist $out_dir/netlist.v"
