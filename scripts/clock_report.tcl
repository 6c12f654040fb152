# Clock insertion and skew report

set design $::env(DESIGN)
set corner $::env(CORNER)
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/dpb_func.sdc"}]
set macros {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64}
if {$corner ni {SS FF}} {
  puts "clock_report: FAIL, CORNER must be SS or FF, not $corner"
  exit 2
}

# Hold the specification's limits. The override exists only to see the
# check fail on a good tree.
set insertion_limit 420.0
set skew_limit 80.0
foreach {name variable} {INSERTION_LIMIT_PS insertion_limit SKEW_LIMIT_PS skew_limit} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
    puts "clock_report: $name overridden to $::env($name) ps, not the specification's limit"
  }
}

# Flops of the OCCs and the reset synchronizers are no tree sinks
set excluded {
  u_occ_pclk.* u_occ_mclk.*
  u_pclk_reset_sync.* u_mclk_reset_sync.* u_apb_reset_sync.*
  u_apb_regs.u_pclk_seen.* u_apb_regs.u_mclk_seen.*
  u_reset_bridge.u_pclk_rst_seen.* u_reset_bridge.u_mclk_rst_seen.*
}

# Read the corner's cells and macros
puts "clock_report: reading $corner Liberty"
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ SIMPLE AO OA INVBUF} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Load the design
puts "clock_report: reading $design"
if {[string match *.odb $design]} {
  read_db $design
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  read_def $design
}
set block [ord::get_db_block]

# Read the functional constraints as after the tree
puts "clock_report: reading $sdc"
set ::clock_tree_built 1
read_sdc $sdc
if {[get_property [get_clocks pclk] period] != 1000.0} {
  puts "clock_report: FAIL, pclk period reads [get_property [get_clocks pclk] period], expected 1000 ps"
  exit 2
}

# Measure the tree at nominal delay. The SDC's OCV derates belong to the
# path checks, and would add their spread to every skew figure.
unset_timing_derate

# Annotate parasitics
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  puts "clock_report: parasitics from $::env(SPEF)"
  read_spef $::env(SPEF)
} elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "global"} {
  puts "clock_report: parasitics estimated from global routing"
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  puts "clock_report: parasitics estimated from placement"
  estimate_parasitics -placement
}

# Check the exclusion list against the design
foreach pattern $excluded {
  if {[llength [get_cells -quiet $pattern]] == 0} {
    puts "clock_report: FAIL, excluded instances $pattern match nothing"
    exit 2
  }
}
proc excluded {pin} {
  set name [get_full_name $pin]
  set name [string range $name 0 [string last / $name]-1]
  foreach pattern $::excluded {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Collect the sinks of each clock by active edge
set failed 0
set sinks [dict create]
set stops [dict create]
foreach clock {pclk mclk} {
  set skipped 0
  foreach edge {rise fall} {
    foreach pin [all_registers -clock_pins -edge_triggered -${edge}_clock $clock] {
      dict set stops [get_full_name $pin] 1
      if {[excluded $pin]} {
        incr skipped
        continue
      }
      dict lappend sinks $clock [list $pin $edge]
    }
  }
  set flops [llength [expr {[dict exists $sinks $clock] ? [dict get $sinks $clock] : {}}]]
  puts "clock_report: $clock has $flops flop sinks, $skipped OCC and reset synchronizer flops left out"
}

# Add the macro clock pins by the clock that reaches them
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    dict set stops [get_full_name $pin] 1
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni {pclk mclk}} {
      puts "clock_report: FAIL, macro pin [get_full_name $pin] is clocked by {$clocks}"
      set failed 1
      continue
    }
    dict lappend sinks [lindex $clocks 0] [list $pin rise]
  }
}

# Walk the clock network from the PLL pin to the sinks
proc clock_network {port} {
  set block [ord::get_db_block]
  set todo [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  set buffers 0
  set widest 0
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $::stops [$inst getName]/[[$iterm getMTerm] getName]]
          || [[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        incr buffers
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  return [list $buffers $widest]
}

# Measure the arrival of the active edge at every sink
puts "clock_report: timing the clock network at $corner"
foreach clock {pclk mclk} {
  set clock_sinks [expr {[dict exists $sinks $clock] ? [dict get $sinks $clock] : {}}]
  puts "clock_report: $corner $clock, [llength $clock_sinks] sinks in all"
  if {[llength $clock_sinks] == 0} {
    puts "clock_report: FAIL, $corner $clock has no sink"
    set failed 1
    continue
  }

  # Take a net of hundreds of clock loads as an unbuilt tree. The tree
  # builder keeps every net to a few tens.
  lassign [clock_network $clock] buffers widest
  if {$widest > 200} {
    puts "clock_report: FAIL, $corner $clock has no clock tree (one net drives $widest pins, $buffers buffers in the network)"
    set failed 1
    continue
  }
  puts "clock_report: $clock tree holds $buffers buffers and inverters, widest net $widest loads"

  # Measure from the edge of the source clock, so a neg-edge flop counts from
  # the half period. An arrival outside the half period means an inverted or
  # foreign clock at that pin.
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set strays 0
  set earliest {1e9 ""}
  set latest {-1e9 ""}
  foreach sink $clock_sinks {
    lassign $sink pin edge
    set offset [expr {$edge eq "rise" ? 0.0 : $half}]
    set early [expr {[get_property $pin arrival_min_$edge] - $offset}]
    set late [expr {[get_property $pin arrival_max_$edge] - $offset}]
    if {$early < 0 || $late >= $half} {
      if {[incr strays] <= 10} {
        puts [format "clock_report: FAIL, %s at %s has its %s edge at %.1f ps" $clock [get_full_name $pin] $edge $late]
      }
      set failed 1
    }
    if {$early < [lindex $earliest 0]} {
      set earliest [list $early [get_full_name $pin]]
    }
    if {$late > [lindex $latest 0]} {
      set latest [list $late [get_full_name $pin]]
    }
  }
  if {$strays > 10} {
    puts "clock_report: FAIL, $clock has [expr {$strays - 10}] more sinks outside the half period"
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "clock_report: %s %s min insertion %.1f ps at %s" $corner $clock {*}$earliest]
  puts [format "clock_report: %s %s max insertion %.1f ps at %s" $corner $clock {*}$latest]
  puts [format "clock_report: %s %s skew %.1f ps" $corner $clock $skew]

  # Judge against the limits
  set verdict [expr {[lindex $latest 0] <= $insertion_limit ? "PASS" : "FAIL"}]
  puts [format "%s insertion %s %s %.1f ps, limit %.1f ps" $verdict $corner $clock [lindex $latest 0] $insertion_limit]
  if {$verdict eq "FAIL"} { set failed 1 }
  set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
  puts [format "%s skew %s %s %.1f ps, limit %.1f ps" $verdict $corner $clock $skew $skew_limit]
  if {$verdict eq "FAIL"} { set failed 1 }
}

if {$failed} {
  puts "clock_report: $corner FAIL"
  exit 1
}
puts "clock_report: $corner PASS"
exit 0
