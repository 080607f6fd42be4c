# Tile pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set mid_height [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# North edge, from the top's stage 0 band
set_io_pin_constraint -region top:* -pin_names [get_ports {in_* core_rst_n scan_en}]

# South edge, to the top's stage 7 band and the scan ports below the tile
set_io_pin_constraint -region bottom:* -pin_names [get_ports {out_* scan_in* scan_out*}]

# West edge at mid-height, where the top's clock tap sits
set_io_pin_constraint -region left:[expr {$mid_height - 0.5}]-[expr {$mid_height + 0.5}] \
  -pin_names [get_ports core_clk]
