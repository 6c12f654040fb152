# Scan chain stitching

set block [ord::get_db_block]
set max_chain_length 1400
set domains {pclk mclk apb_clk}
set chain_file $::env(BUILD_DIR)/scan_chains.txt

# OCC flops and reset synchronizers stay out of the chains
set excluded_patterns {
  u_occ_pclk.* u_occ_mclk.*
  u_*_reset_sync.*
  u_reset_bridge.u_*_rst_seen.*
  u_apb_regs.u_*_seen.*
}

# Find the clock ports behind a net. Only the CLK pin of a clock gate is
# followed, so that tracing never wanders into the enable logic, and static
# select inputs such as test_mode are passed over.
set clock_sources [dict create]
proc clock_sources {net} {
  global clock_sources
  set name [$net getName]
  if {[dict exists $clock_sources $name]} {
    return [dict get $clock_sources $name]
  }
  dict set clock_sources $name {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {pclk mclk apb_clk scan_clk}} {
      lappend found [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set inputs [list [$inst findITerm CLK]]
    } elseif {[$master isSequential]} {
      lappend found "[$inst getName] (a register output)"
      continue
    } else {
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
    }
    foreach input $inputs {
      set driver [$input getNet]
      if {$driver ne "NULL"} {
        lappend found {*}[clock_sources $driver]
      }
    }
  }
  set found [lsort -unique $found]
  dict set clock_sources $name $found
  return $found
}

# Give the index of a point along a Hilbert curve on a 1024 x 1024 grid
proc hilbert_index {x y} {
  set size 1024
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Sort the scan flops by domain, with their place on the curve
set core [$block getCoreArea]
set span [expr {max([$core dx], [$core dy]) / 1023.0}]
set excluded 0
set flops [dict create]
foreach domain $domains {
  dict set flops $domain {}
}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name]} continue
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded_patterns {
    if {[string match $pattern $name]} { set skip 1 }
  }
  if {$skip} {
    incr excluded
    continue
  }
  set sources {}
  foreach source [clock_sources [[$inst findITerm CLK] getNet]] {
    if {$source ne "scan_clk"} {
      lappend sources $source
    }
  }
  if {[llength $sources] != 1 || [lindex $sources 0] ni $domains} {
    error "scan_stitch: $name is clocked from '[join $sources {, }]', not from exactly one of $domains"
  }
  set box [$inst getBBox]
  set x [expr {min(1023, max(0, int((([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $span)))}]
  set y [expr {min(1023, max(0, int((([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $span)))}]
  set position [hilbert_index $x $y]
  dict lappend flops [lindex $sources 0] [list $position $inst [string match SDFL* $master_name]]
}
foreach domain $domains {
  dict set flops $domain [lsort -integer -index 0 [dict get $flops $domain]]
}

# Share the chains between the domains, fewest first, then each spare one
# to the domain whose chains are longest
set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set chains [dict create]
set needed 0
foreach domain $domains {
  set count [llength [dict get $flops $domain]]
  set fewest [expr {$count ? max(1, ($count + $max_chain_length - 1) / $max_chain_length) : 0}]
  dict set chains $domain $fewest
  incr needed $fewest
  puts "scan_stitch: $domain has $count scan flops, at least $fewest chains"
}
if {$needed > $ports} {
  error "scan_stitch: the domains need at least $needed chains of $max_chain_length flops, and the block has $ports scan inputs"
}
for {set spare [expr {$ports - $needed}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length 0.0
  foreach domain $domains {
    set count [dict get $chains $domain]
    if {!$count} continue
    set length [expr {double([llength [dict get $flops $domain]]) / $count}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains $longest
}

# Tell a synchronizer's first stage, which must never end a chain
proc first_stage {entry} {
  return [string match *_sync.stage1* [[lindex $entry 1] getName]]
}
proc can_end {entry} {
  return [expr {![lindex $entry 2] && ![first_stage $entry]}]
}
proc has_end {piece} {
  foreach entry $piece {
    if {[can_end $entry]} {
      return 1
    }
  }
  return 0
}

# Cut each domain's curve into chains of nearly equal length, each holding a
# rising-edge flop that may end it
set chain_list {}
foreach domain $domains {
  set order [dict get $flops $domain]
  set total [llength $order]
  set count [dict get $chains $domain]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set end [expr {$index == $count - 1 ? $total : $start + round(double($total - $start) / ($count - $index))}]
    while {$end < $total && ![has_end [lrange $order $start [expr {$end - 1}]]]} {
      incr end
    }
    set piece [lrange $order $start [expr {$end - 1}]]
    if {[llength $piece] > $max_chain_length} {
      error "scan_stitch: a $domain chain would hold [llength $piece] flops"
    }

    # Put the falling-edge flops at the head, then the rising-edge ones
    set falling [lsearch -all -inline -index 2 $piece 1]
    set rising [lsearch -all -inline -index 2 $piece 0]
    set last [lindex [lmap entry $rising {expr {[can_end $entry] ? $entry : [continue]}}] end]
    if {$last eq ""} {
      error "scan_stitch: a $domain chain has no rising-edge flop that may end it"
    }
    set rising [lsearch -all -inline -exact -not $rising $last]
    lappend rising $last
    lappend chain_list [list $domain [lmap entry [concat $falling $rising] {lindex $entry 1}] [llength $falling]]
    set start $end
  }
}

# Connect a pin to the net on an output pin, making the net if there is none
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Drop a tie cell that drives nothing any more
proc drop_idle_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# Stitch each chain from scan_in to scan_out
set scan_enable [[$block findBTerm scan_en] getNet]
set enables 0
set chain 0
set file [open $chain_file w]
foreach entry $chain_list {
  lassign $entry domain insts falling

  # Start at the scan input
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL"} {
    error "scan_stitch: no port scan_in\[$chain\]"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in\[$chain\]]
    $port connect $net
  }

  # Link each flop to the one before it
  set position 0
  foreach inst $insts {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set enable [$inst findITerm SE]
    if {[$enable getNet] eq "NULL"} {
      $enable connect $scan_enable
      incr enables
    }
    set net [output_net [$inst findITerm QN] scan_chain_${chain}_$position]
    incr position
  }

  # End at the scan output, through its port buffer if there is one
  set port [$block findBTerm scan_out\[$chain\]]
  if {$port eq "NULL"} {
    error "scan_stitch: no port scan_out\[$chain\]"
  }
  set port_net [$port getNet]
  set buffer ""
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
  }
  if {$buffer ne "" && [string match BUF* [[$buffer getMaster] getName]]} {
    set buffer_input [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set old_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
    drop_idle_tie $old_net
  } else {
    if {$port_net ne "NULL"} {
      $port disconnect
      drop_idle_tie $port_net
    }
    $port connect $net
  }

  # Record the chain
  set length [llength $insts]
  puts $file "chain $chain domain $domain length $length falling $falling"
  foreach inst $insts {
    puts $file "  [$inst getName]"
  }
  puts "scan_stitch: chain $chain on $domain, $length flops, $falling on the falling edge"
  incr chain
}
close $file

# Stop on a scan port that no chain reached
if {$chain < $ports} {
  error "scan_stitch: only $chain of $ports chains were built"
}
puts "scan_stitch: $chain chains written to $chain_file, $excluded scan flops left out, $enables scan enables connected"
