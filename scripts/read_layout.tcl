# Layout of one level from an .odb, or from a DEF with the kit's LEFs

proc read_layout {design} {
  suppress_message ODB 227
  suppress_message ODB 394
  if {[string match *.def $design]} {
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
      read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_def $design
  } else {
    read_db $design
  }
  return [ord::get_db_block]
}
