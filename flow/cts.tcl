# Clock trees

set stage_input $::env(BUILD_DIR)/3_place.odb
set corners {slow SS fast FF}
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Price clock wires on M5 and build the trees in SLVT
set_wire_rc -clock -layer M5
set tree_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set trunk_buffer BUFx16f_ASAP7_75t_SL

proc center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc occ_output {clock} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[regexp {^(.*)\.u_pll_gate\.u_icg$} [[$iterm getInst] getName] -> prefix]} {
      return [[[$block findInst $prefix.u_clock_or.u_or] findITerm Y] getNet]
    }
  }
  error "cts: no OCC behind $clock"
}

# Take the macro clock pins off the nets until the register trees stand
set macro_pins {}
foreach clock {pclk mclk} {
  foreach iterm [[occ_output $clock] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins [list $clock $iterm]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_pins] macro clock pins held back"

# Add one buffer of the trunk and its output net, which takes the name given
proc add_buffer {name master location input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  lassign $location x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Sort the sinks of an OCC into taps: one for the south band, and a grid of
# columns and rows over the macro row and the north band
set macro_bottom 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set macro_bottom [expr {min($macro_bottom, [um [[$inst getBBox] yMin]])}]
  }
}
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_width [um [$core dx]]
set core_top [um [$core yMax]]
proc tap_of {location columns rows} {
  global macro_bottom core_left core_width core_top
  lassign $location x y
  if {$rows == 0 || $y < $macro_bottom} {
    set column [expr {min($columns - 1, int(($x - $core_left) / $core_width * $columns))}]
    return [expr {$rows == 0 ? "c$column" : "south"}]
  }
  set column [expr {min($columns - 1, int(($x - $core_left) / $core_width * $columns))}]
  set row [expr {min($rows - 1, int(($y - $macro_bottom) / ($core_top - $macro_bottom) * $rows))}]
  return "c${column}r$row"
}

# Build each trunk from the OCC to its taps, with the same number of stages
# to every tap. Each clock has one tap: with seven pclk taps the trees below
# them ended 60 to 130 ps after their taps, 144 ps of skew in all, since the
# tree builder balances each tap net alone.
set trunk_nets {}
set tap_nets {}
set clock_taps [dict create]
foreach {clock columns rows stages} {pclk 1 0 3 mclk 1 0 2} {
  set occ_net [occ_output $clock]
  set driver [lindex [lmap iterm [$occ_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set root [center [$driver getInst]]
  set groups [dict create]
  foreach iterm [$occ_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    dict lappend groups [tap_of [center [$iterm getInst]] $columns $rows] $iterm
  }
  set root_net [add_buffer ${clock}_trunk_root $trunk_buffer $root $occ_net]
  lappend trunk_nets $root_net
  dict for {tap sinks} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
      lassign [center [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set target [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
    set net $root_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set share [expr {double($stage) / $stages}]
      set location [list [expr {[lindex $root 0] + $share * ([lindex $target 0] - [lindex $root 0])}] \
        [expr {[lindex $root 1] + $share * ([lindex $target 1] - [lindex $root 1])}]]
      set name [expr {$stage == $stages ? "${clock}_tap_$tap" : "${clock}_trunk_${tap}_$stage"}]
      set net [add_buffer $name $trunk_buffer $location $net]
      if {$stage < $stages} {
        lappend trunk_nets $net
      }
    }
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    lappend tap_nets $net
    dict lappend clock_taps $clock $net
    puts [format "cts: %s tap %s, %d sinks, at %.1f %.1f um" $clock $tap [llength $sinks] {*}$target]
  }
}
global_connect

# Route the trunk on M6 and M7 at double width and spacing
create_ndr -name clock_trunk -width {M1:M5 *1 M6:M7 *2 M8:Pad *1} -spacing {M1:M5 *1 M6:M7 *2 M8:Pad *1}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers M6-M7 $trunk_nets
detailed_placement

# Buffer the scan clock and the APB clock behind its mux with the taps
set scan_net [[$block findBTerm scan_clk] getNet]
set apb_net [[[$block findInst u_apb_clock_mux.u_mux] findITerm Y] getNet]
lappend tap_nets $apb_net $scan_net

# Build the trees below the taps
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] -buf_list $tree_buffers \
  -root_buf BUFx12f_ASAP7_75t_SL -max_skew 40 -apply_ndr none
set_propagated_clock [all_clocks]

# Find the nets of a tree that drive registers, with their drivers
proc leaf_nets {roots} {
  set leaves {}
  set todo $roots
  while {[llength $todo]} {
    set todo [lassign $todo net]
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[[$inst getMaster] isSequential]} {
        incr registers
      } elseif {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend todo [[$inst findITerm Y] getNet]
      }
    }
    if {$registers && $driver ne ""} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

# Hang each macro clock pin on the input of the nearest leaf buffer of its
# own clock. On the leaf nets themselves the latest macro pins set the pclk
# skew at 86 ps at SS, against 71 ps one level up.
foreach entry $macro_pins {
  lassign $entry clock pin
  lassign [center [$pin getInst]] macro_x macro_y
  set best_driver ""
  set best_distance 1e9
  foreach leaf [leaf_nets [dict get $clock_taps $clock]] {
    set driver [lindex $leaf 1]
    lassign [center $driver] x y
    set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
    if {$distance < $best_distance} {
      set best_driver $driver
      set best_distance $distance
    }
  }
  set net [[$best_driver findITerm A] getNet]
  $pin connect $net
  puts [format "cts: %s/%s on %s, %.1f um from the leaf buffer" [[$pin getInst] getName] [[$pin getMTerm] getName] \
    [$net getName] $best_distance]
}

# Report the tree at each corner
estimate_parasitics -placement
report_tree $build/4_cts_tree.txt
write_db $build/4_cts_tree.odb

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Repair setup and hold at both corners, with a margin for hold
repair_design -slew_margin 20
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

check_constraints
check_supplies
write_db $build/4_cts.odb
