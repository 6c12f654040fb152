# Pin placement

set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set edge_gap 2.0

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_name $port}]
}

# Spread the north groups west to east, each in proportion to its width
set groups {ref_* ngb_* rec_* dbk_*}
set total 0
foreach group $groups {
  incr total [llength [get_ports $group]]
}
set x $edge_gap
set span [expr {$die_width - 2 * $edge_gap}]
foreach group $groups {
  set width [expr {$span * [llength [get_ports $group]] / $total}]
  set_io_pin_constraint -pin_names [port_names $group] -region top:$x-[expr {$x + $width}]
  set x [expr {$x + $width}]
}

# Put AXI on the south edge west of the keep-out, and the PLL clocks at its west side
set clock_x [expr {$die_width - $keepout - 9.0}]
set_io_pin_constraint -pin_names [port_names axi_*] -region bottom:$edge_gap-[expr {$clock_x - 2.0}]
set_io_pin_constraint -pin_names {pclk mclk} -region bottom:$clock_x-[expr {$die_width - $keepout - 2.0}]

# Put APB and the pixel resets north of the macro row, scan and test south of it
set north_y [expr {$row_y + $macro_height}]
set_io_pin_constraint -pin_names [concat [port_names apb_*] pclk_rst_n] -region left:$north_y-[expr {$die_height - $edge_gap}]
set_io_pin_constraint -pin_names [concat [port_names {scan_* test_mode}] mclk_rst_n] -region left:$edge_gap-$row_y

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $edge_gap \
  -exclude bottom:[expr {$die_width - $keepout - 1.0}]-$die_width -exclude right:0-[expr {$keepout + 1.0}]
