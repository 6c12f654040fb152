# Placement report

set stage_input $::env(BUILD_DIR)/3_place.odb
source flow/setup.tcl
set block [ord::get_db_block]
set report_file $build/3_place_report.txt
estimate_parasitics -placement

# Trace each OCC output to its sinks
proc clock_sinks {net} {
  set sinks {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend sinks $iterm
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
      }
    }
  }
  return $sinks
}

set report [open $report_file w]
puts $report "# Placement report"
set die [$block getDieArea]
set core [$block getCoreArea]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um" \
  [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

# Count cells and areas
set cells 0
set cell_area 0.0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts $report [format "cells %d, area %.1f um2, SLVT %.1f%%" $cells $cell_area [expr {100.0 * $slvt / $cells}]]
puts $report [format "utilization %.1f%% (cells and macros over the core)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Count flops per clock and find the farthest sink from its pin
foreach clock {pclk mclk} {
  set port [[$block findBTerm $clock] getNet]
  set occ ""
  foreach iterm [$port getITerms] {
    if {[regexp {^(.*)\.u_pll_gate\.u_icg$} [[$iterm getInst] getName] -> prefix]} { set occ $prefix }
  }
  set output [[[$block findInst $occ.u_clock_or.u_or] findITerm Y] getNet]
  set rising 0
  set falling 0
  set macros 0
  set far 0.0
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  foreach sink [clock_sinks $output] {
    set inst [$sink getInst]
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      incr macros
    } elseif {[regexp {^(SDF|DFF)L} $name]} {
      incr falling
    } else {
      incr rising
    }
    lassign [$inst getLocation] x y
    set far [expr {max($far, abs([um $x] - $pin_x) + abs([um $y] - $pin_y))}]
  }
  puts $report [format "%s: %d rising and %d falling flops, %d macro pins, farthest sink %.0f um from the pin" \
    $clock $rising $falling $macros $far]
}

# Report setup slack at SS with ideal clocks, per capturing clock
puts $report "\n# Setup slack per clock (SS, 5% OCV, uncertainty, ideal clocks)"
foreach clock {pclk mclk apb_clk scan_clk} {
  set paths [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set slacks [lmap path $paths {sta::time_sta_ui [$path slack]}]
  set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
  set total [tcl::mathop::+ 0.0 {*}[lmap slack $slacks {expr {min(0.0, $slack)}}]]
  puts $report [format "%-8s %6d endpoints  WNS %8s ps  TNS %10.1f ps" $clock [llength $slacks] \
    [expr {$worst eq "none" ? $worst : [format %.1f $worst]}] $total]
}
puts $report [format "all      WNS %.1f ps  TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report "\n# Worst endpoints"
set worst_paths [lmap path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  list [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]
}]
foreach path [lrange [lsort -real -index 0 $worst_paths] 0 9] {
  puts $report [format "%8.1f ps  %s" {*}$path]
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} > $build/3_place_paths.txt
check_setup -verbose > $build/3_place_check_setup.txt

# Build a trial tree in memory to estimate insertion; the saved database stays without it
clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clock {pclk mclk} > $build/3_place_trial_tree.txt
puts $report "\n# Trial tree: insertion from the PLL pin, early and late derates"
foreach clock {pclk mclk} {
  with_output_to_variable text {report_clock_latency -clock $clock}
  if {[regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $text -> early late skew]} {
    puts $report [format "%s: insertion %.0f to %.0f ps, skew %.0f ps (rising sinks)" $clock $early $late $skew]
  } else {
    puts $report "$clock: latency report not read"
  }
}
close $report
puts [read [open $report_file]]
