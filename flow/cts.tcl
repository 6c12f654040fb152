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
  foreach iterm [[$block findNet ${clock}_pll] getITerms] {
    if {[regexp {^(.*)\.u_pll_gate\.u_icg$} [[$iterm getInst] getName] -> prefix]} {
      return [[[$block findInst $prefix.u_clock_or.u_or] findITerm Y] getNet]
    }
  }
  error "cts: no OCC behind $clock"
}

# Add one clock buffer and its output net, which takes the name given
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

# Buffer each PLL clock at its pin, inside the OCC fence, so that the OCC
# registers and the pulse gate are clocked through a tree like every other
# register and the port drives one input
set fence [$block findGroup occ_fence]
foreach clock {pclk mclk} {
  set port_net [[$block findBTerm $clock] getNet]
  set loads [$port_net getITerms]
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set location [list [um [$pin_box xMin]] [um [[$block getCoreArea] yMin]]]
  set pll_net [add_buffer ${clock}_pll BUFx6f_ASAP7_75t_SL $location $port_net]
  foreach iterm $loads {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $pll_net
    $inst setDoNotTouch $kept
  }
  $fence addInst [$block findInst ${clock}_pll_buffer]
  puts "cts: $clock buffered at its pin, [llength $loads] OCC loads behind it"
}
detailed_placement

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

# Place the buffers of one trunk branch evenly along a path of points, the
# last at its end, and return the nets that they drive
proc add_branch {input path prefix last} {
  set stage_length 120.0
  set lengths {}
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lappend lengths [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set total [tcl::mathop::+ 0.0 {*}$lengths]
  set stages [expr {max(1, int(ceil($total / $stage_length)))}]
  set nets {}
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set distance [expr {$total * $stage / $stages}]
    set segment 0
    while {$segment < [llength $lengths] - 1 && $distance > [lindex $lengths $segment]} {
      set distance [expr {$distance - [lindex $lengths $segment]}]
      incr segment
    }
    lassign [lindex $path $segment] x0 y0
    lassign [lindex $path $segment+1] x1 y1
    set share [expr {[lindex $lengths $segment] > 0 ? $distance / [lindex $lengths $segment] : 1.0}]
    set location [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    set name [expr {$stage == $stages ? $last : "${prefix}_$stage"}]
    set net [add_buffer $name $::trunk_buffer $location $net]
    lappend nets $net
  }
  return $nets
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Sort the pclk sinks into taps: one for the south band, and columns of
# equal sink count over the macro row and the north band, so that the trees
# below the taps come out alike. mclk keeps one tap.
set macro_bottom 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set macro_bottom [expr {min($macro_bottom, [um [[$inst getBBox] yMin]])}]
  }
}
proc sort_sinks {clock columns} {
  set groups [dict create]
  set upper {}
  foreach iterm [[occ_output $clock] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [center [$iterm getInst]] x y
    if {$columns == 1} {
      dict lappend groups c0 $iterm
    } elseif {$y < $::macro_bottom} {
      dict lappend groups south $iterm
    } else {
      lappend upper [list $x $iterm]
    }
  }
  set upper [lsort -real -index 0 $upper]
  for {set index 0} {$index < [llength $upper]} {incr index} {
    dict lappend groups c[expr {$index * $columns / [llength $upper]}] [lindex $upper $index 1]
  }
  return $groups
}

# Build the trunks from the OCCs. The south tap and mclk are fed straight
# from the root. The column taps are fed from a junction at the height of
# the north band, reached along the east side of the macro row, since trunk
# buffers can't stand on the macros.
set trunk_nets {}
set tap_nets {}
set clock_taps [dict create]
foreach {clock columns} {pclk 3 mclk 1} {
  set groups [sort_sinks $clock $columns]
  set occ_net [occ_output $clock]
  set root [center [[$occ_net getFirstOutput] getInst]]
  set root_net [add_buffer ${clock}_trunk_root $trunk_buffer $root $occ_net]
  lappend trunk_nets $root_net
  set targets [dict map {tap sinks} $groups {centroid $sinks}]
  if {[dict exists $targets south]} {
    set column_targets [dict values [dict remove $targets south]]
    set junction_y [expr {[tcl::mathop::+ {*}[lmap target $column_targets {lindex $target 1}]] / [llength $column_targets]}]
    set junction [list [lindex $root 0] $junction_y]
    set spine [add_branch $root_net [list $root $junction] ${clock}_trunk_north ${clock}_trunk_north]
    lappend trunk_nets {*}$spine
  }
  dict for {tap target} $targets {
    if {$tap ne "south" && [dict exists $targets south]} {
      set nets [add_branch [lindex $spine end] [list $junction [list [lindex $target 0] $junction_y] $target] \
        ${clock}_trunk_$tap ${clock}_tap_$tap]
      set stages [expr {1 + [llength $spine] + [llength $nets]}]
    } else {
      set nets [add_branch $root_net [list $root $target] ${clock}_trunk_$tap ${clock}_tap_$tap]
      set stages [expr {1 + [llength $nets]}]
    }
    lappend trunk_nets {*}[lrange $nets 0 end-1]
    set net [lindex $nets end]
    set sinks [dict get $groups $tap]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    lappend tap_nets $net
    dict lappend clock_taps $clock $net
    puts [format "cts: %s tap %s, %d sinks, at %.1f %.1f um, %d trunk buffers from the OCC" $clock $tap \
      [llength $sinks] {*}$target $stages]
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

# Measure the earliest and latest active edge at the registers below each
# tap, late arrivals at SS. A falling-edge register counts from the half
# period. Only the clock's own edges are read, since the scan clock reaches
# the same pins through the OCC.
proc tap_spans {clock taps} {
  set edges [dict create]
  foreach edge {rise fall} {
    foreach pin [all_registers -clock_pins -edge_triggered -${edge}_clock $clock] {
      dict set edges [get_full_name $pin] $edge
    }
  }
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set spans [dict create]
  foreach net $taps {
    set arrivals {}
    foreach leaf [leaf_nets [list $net]] {
      foreach pin [get_pins -of_objects [get_nets [[lindex $leaf 0] getName]]] {
        set name [get_full_name $pin]
        if {![dict exists $edges $name]} continue
        set edge [dict get $edges $name]
        set pattern [expr {$edge eq "rise" ? "\\($clock \\^\\) r \\S+:(\\S+)" : "\\($clock v\\) r \\S+ f \\S+:(\\S+)"}]
        with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
        if {![regexp $pattern $text -> arrival]} {
          error "cts: no $clock arrival at $name"
        }
        lappend arrivals [expr {$edge eq "rise" ? $arrival : $arrival - $half}]
      }
    }
    set tap_pin [get_pins [[[$net getFirstOutput] getInst] getName]/Y]
    with_output_to_variable text {report_arrival -scene slow -digits 3 $tap_pin}
    if {![regexp "\\($clock \\^\\) r \\S+:(\\S+)" $text -> tap_arrival]} {
      error "cts: no $clock arrival at [get_full_name $tap_pin]"
    }
    dict set spans [$net getName] [list $tap_arrival [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
  }
  return $spans
}

# Delay the early pclk taps until the middles of their spans agree within
# 8 ps at SS, the corner of the insertion limit. The tree builder balances
# each tap alone, and its trees end tens of ps apart. Each round puts one
# buffer ahead of the tap buffer, a BUFx4 (about 22 ps at SS) or a BUFx12f
# (about 13 ps). The target stays at the latest tap of the first round,
# since a tap that overshot a moving target by part of a step pushed the
# others on, and all four rose by 40 ps in ten rounds.
#
# Time the taps on global routes. The placement estimate prices the long
# trunk wires on M6 and M7 about 20% slow, so taps balanced on it came out
# up to 22 ps apart on the global routes, the farthest tap earliest.
set pclk_taps [dict get $clock_taps pclk]
global_route -allow_congestion
for {set round 1} {$round <= 10} {incr round} {
  estimate_parasitics -global_routing
  set spans [tap_spans pclk $pclk_taps]
  set middles [dict map {tap span} $spans {expr {([lindex $span 1] + [lindex $span 2]) / 2}}]
  if {$round == 1} {
    set target [tcl::mathfunc::max {*}[dict values $middles]]
  }
  set early_taps {}
  foreach net $pclk_taps {
    set tap [$net getName]
    lassign [dict get $spans $tap] tap_arrival early late count
    set lag [expr {$target - [dict get $middles $tap]}]
    puts [format "cts: round %d, %s at %.1f ps, %d registers at %.1f to %.1f ps, %.1f ps early" \
      $round $tap $tap_arrival $count $early $late $lag]
    if {$lag > 8.0} {
      lappend early_taps [list $net $lag]
    }
  }
  if {![llength $early_taps]} break
  global_route -start_incremental
  foreach entry $early_taps {
    lassign $entry net lag
    set tap_buffer [[$net getFirstOutput] getInst]
    set input [[$tap_buffer findITerm A] getNet]
    set delay [expr {$lag > 17.0 ? "BUFx4_ASAP7_75t_SL" : "BUFx12f_ASAP7_75t_SL"}]
    set delayed_net [add_buffer [$net getName]_delay_$round $delay [center $tap_buffer] $input]
    [$tap_buffer findITerm A] disconnect
    [$tap_buffer findITerm A] connect $delayed_net
  }
  global_route -end_incremental
}

# Drop the guides of these global routes, and of the repairs that follow
# them, since detailed placement makes them stale. Routing starts afresh.
proc drop_guides {} {
  foreach net [[ord::get_db_block] getNets] {
    $net clearGuides
  }
}
drop_guides

# Drive each macro clock pin from a buffer of its own beside the pin, the
# same cell as the nearest leaf buffer of its clock and fed from that leaf
# buffer's input, so that the macro is clocked one leaf level down like the
# registers. Hung on leaf inputs directly, two macros on one net came 50 ps
# after the latest register at SS, and slowed the registers on that net by
# as much again.
foreach entry $macro_pins {
  lassign $entry clock pin
  set pin_box [$pin getBBox]
  set macro_box [[$pin getInst] getBBox]
  set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set best_driver ""
  set best_distance 1e9
  foreach leaf [leaf_nets [dict get $clock_taps $clock]] {
    set driver [lindex $leaf 1]
    lassign [center $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_driver $driver
      set best_distance $distance
    }
  }
  if {$pin_x - [um [$macro_box xMin]] < [um [$macro_box xMax]] - $pin_x} {
    set x [expr {[um [$macro_box xMin]] - 2.0}]
  } else {
    set x [expr {[um [$macro_box xMax]] + 0.5}]
  }
  set input [[$best_driver findITerm A] getNet]
  set output [add_buffer [[$pin getInst] getName]_[[$pin getMTerm] getName] [[$best_driver getMaster] getName] \
    [list $x $pin_y] $input]
  $pin connect $output
  puts [format "cts: %s/%s driven from %s, %.1f um from the leaf buffer" [[$pin getInst] getName] \
    [[$pin getMTerm] getName] [$input getName] $best_distance]
}
global_connect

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
drop_guides
write_db $build/4_cts.odb
