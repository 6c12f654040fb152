# Floorplan

set stage_input $::env(NETLIST)
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure cells and macros, with each flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFF([HL])QN(x[0-9])} [$master getName] {SDF\1\2} twin_name]} {
    set master [[ord::get_db] findMaster $twin_name]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Keep the outline frozen at RTL freeze: the die of 1.6:1 that gave 53% at
# the floorplan of the frozen netlist. Integration places the block by this
# outline and its pins, so a new netlist changes the utilization, not the size.
set die_width 340.74
set die_height 213.03
set margin 1.08
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2 with scan, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.3f:1), utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] \
  [expr {100.0 * $utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_layers

# Check that the macro row fits the core
set big_macro [[ord::get_db] findMaster fakeram7_256x256]
set macro_width [um [$big_macro getWidth]]
set macro_height [um [$big_macro getHeight]]
set channel 15.0
set row_width [expr {7 * $macro_width + 4 * $channel}]
set last_channel [expr {min($channel, $core_width - 7 * $macro_width - 3 * $channel)}]
if {$last_channel < 12.0} {
  error [format "floorplan: the macro row needs %.2f um and the core is %.2f um wide" $row_width $core_width]
}
if {$last_channel < $channel} {
  puts [format "floorplan: the channel east of the last deblock macro shrinks to %.2f um" $last_channel]
}

proc find_macro {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
  }] $pattern]
  if {[llength $found] != 1} {
    error "floorplan: macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Snap macro origins up to the M4 track pitch, so that their pins stay on tracks
proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Place the macro row, west to east, in facing pairs
set band_height [snap [expr {($core_height - $macro_height) / 2}] 2.16]
set row_y [expr {$margin + $band_height}]
set x $margin
set index 0
foreach pattern {*u_cache_data0* *u_cache_data1* *u_intra_hi* *u_dbk0* *u_dbk1* *u_dbk2* *u_dbk3*} {
  set orientation [expr {$index % 2 ? "R0" : "MY"}]
  place_macro -macro_name [find_macro $pattern] -location [list $x $row_y] -orientation $orientation
  set x [expr {$x + $macro_width + ($index % 2 ? 0.0 : $channel)}]
  incr index
}

# Place the south band macros on the core edge, west of the keep-out
set south_y [snap $margin 0.048]
set wb_x [expr {$margin + 2 * $macro_width + $channel}]
place_macro -macro_name [find_macro *u_wb_fifo0*] -location [list $wb_x $south_y] -orientation R0
set fifo_width [um [[[ord::get_db] findMaster fakeregfile_128x64] getWidth]]
place_macro -macro_name [find_macro *u_wb_fifo1*] -location [list [expr {$wb_x + $fifo_width}] $south_y] -orientation MY
set intra_x [expr {$margin + 4 * $macro_width + 2 * $channel}]
place_macro -macro_name [find_macro *u_intra_lo*] -location [list $intra_x $south_y] -orientation R0

# Reserve the PLL corner on every layer. The blockage is 1 um wider than the
# keep-out, since strap ends extend by half their width past the blockage.
set keepout 40.0
set keepout_box [list [expr {$die_width - $keepout - 1.0}] 0.0 $die_width [expr {$keepout + 1.0}]]
set box_dbu [lmap value $keepout_box {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$box_dbu
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$box_dbu
  }
}
if {$intra_x + [um [[[ord::get_db] findMaster fakeram_256x64] getWidth]] + $channel > $die_width - $keepout} {
  error "floorplan: the south band macros reach the keep-out"
}

# Shorten the rows that run into the keep-out
set keepout_x [lindex $box_dbu 0]
set keepout_y [lindex $box_dbu 3]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y || [$box xMax] <= $keepout_x} continue
  set site [$row getSite]
  set origin [$row getOrigin]
  set sites [expr {($keepout_x - [lindex $origin 0]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# Insert taps and end caps. Rows stop 0.216 um short of the macros, since
# their M1 and M2 rails would otherwise end on the macros' own shapes.
cut_rows -halo_width_x 0.216 -halo_width_y 0.54 -row_min_width 14
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.216 -halo_width_y 0.54

source flow/pins.tcl
source flow/scan_swap.tcl
source flow/pdn.tcl

check_macros
check_supplies -floorplanning
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
