# Scan flop swap, every DFFHQN to the SDFH of its drive with SE on scan_en

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops
# dbInst swapMaster refuses masters with other pins, so each flop is rebuilt
# under its own name and its nets are moved across.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 701 "No scan twin for $master"
  }
  set name [$inst getName]
  $inst rename "${name}.plain"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$pin getSigType] in {SIGNAL CLOCK}} {
      [$scan_flop findITerm [[$pin getMTerm] getName]] connect $net
    }
  }
  if {[$inst isPlaced]} {
    $scan_flop setOrient [$inst getOrient]
    $scan_flop setLocation {*}[$inst getLocation]
    $scan_flop setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Leftover storage cells
# Every register must sit on a chain, and the kit has no scan twin for these.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    utl::error FLW 702 "[$inst getName] ($master) can't join a scan chain"
  }
}
utl::info FLW 703 "Scan swap: $swapped flops now SDFH, SE on scan_en"
