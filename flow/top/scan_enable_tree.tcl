# Buffer tree for scan_en, built by recursive bisection of its placed loads
#
# The resizer buffers a high-fanout net as a chain when its loads lie along a
# line, as the band registers do. On scan_en that chain reached 4.3 ns, so the
# tree is built here and the resizer only sizes it.

set block [ord::get_db_block]
set leaf_loads 24
set leaf_buffer BUFx4_ASAP7_75t_L
set branch_buffer BUFx8_ASAP7_75t_L

proc load_location {term} {
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {loads} {
  set x 0
  set y 0
  foreach load $loads {
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

# Each group of loads gets a buffer at its centre, split across its longer side
# until a buffer drives at most leaf_loads pins.
proc build_branch {net loads} {
  upvar #0 scan_enable_tree tree
  set block [ord::get_db_block]
  set master [expr {[llength $loads] <= $tree(leaf_loads) ? $tree(leaf_buffer) : $tree(branch_buffer)}]
  set name "scan_en_tree_[incr tree(count)]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [centre $loads] x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm Y] connect $output
  if {[llength $loads] <= $tree(leaf_loads)} {
    foreach load $loads {
      set term [lindex $load 0]
      $term disconnect
      $term connect $output
    }
    return
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  build_branch $output [lrange $sorted 0 [expr {$half - 1}]]
  build_branch $output [lrange $sorted $half end]
}

set ::scan_enable_tree(leaf_loads) $leaf_loads
set ::scan_enable_tree(leaf_buffer) $leaf_buffer
set ::scan_enable_tree(branch_buffer) $branch_buffer
set ::scan_enable_tree(count) 0

# The tree starts behind the port buffer.
set root_net [[$block findBTerm scan_en] getNet]
set inputs [lmap term [$root_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
if {[llength $inputs] == 1 && [string match BUF* [[[[lindex $inputs 0] getInst] getMaster] getName]]} {
  set root_net [[[[lindex $inputs 0] getInst] findITerm Y] getNet]
}
set loads {}
foreach term [$root_net getITerms] {
  if {[$term isInputSignal]} {
    lappend loads [list $term {*}[load_location $term]]
  }
}
build_branch $root_net $loads
utl::info FLW 752 "Scan enable tree: $::scan_enable_tree(count) buffers over [llength $loads] loads"
