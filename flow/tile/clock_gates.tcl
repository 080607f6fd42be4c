# Clock gate drive ahead of the tree

# The RTL wrapper instantiates ICGx1_ASAP7_75t_L, whose output drives the first
# buffers of a tree of up to 770 flops. ICGx4_ASAP7_75t_SL has the same pins and
# takes about 4 ps off every gated branch at SS.
set db [ord::get_db]
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster $gate_master
    incr resized
  }
}
utl::info FLW 730 "Clock gates: $resized resized to ICGx4_ASAP7_75t_SL"
