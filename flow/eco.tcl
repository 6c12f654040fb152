# Post-route ECO

set stage_input $::env(BUILD_DIR)/$::env(ECO_INPUT)
set corners {slow SS fast FF}
set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]
set mode $::env(ECO_MODE)
foreach clock [all_clocks] {
  if {[llength [get_property $clock sources]]} {
    set_propagated_clock $clock
  }
}

# Margins above the sign-off timing. Hold at FF came out up to 4 ps worse
# in sign-off's extraction than in the flow's.
set hold_margin 5
set setup_margin 0

# Extract the routed wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Sum up slack per clock and corner, and the electrical misses
proc timing_figures {} {
  set figures {}
  foreach corner {slow fast} {
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      set setup [find_timing_paths -path_delay max -to [get_clocks $clock] -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1]
      set hold [find_timing_paths -path_delay min -to [get_clocks $clock] -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1]
      set setup_slacks [lmap path $setup {sta::time_sta_ui [$path slack]}]
      set hold_slacks [lmap path $hold {sta::time_sta_ui [$path slack]}]
      if {![llength $setup_slacks] && ![llength $hold_slacks]} continue
      set wns [expr {[llength $setup_slacks] ? [format %.1f [tcl::mathfunc::min {*}$setup_slacks]] : "none"}]
      set whs [expr {[llength $hold_slacks] ? [format %.1f [tcl::mathfunc::min {*}$hold_slacks]] : "none"}]
      set setup_misses [llength [lsearch -all -inline -regexp $setup_slacks {^-}]]
      set hold_misses [llength [lsearch -all -inline -regexp $hold_slacks {^-}]]
      lappend figures [format "%-5s %-8s setup WNS %8s ps, %4d misses; hold worst %8s ps, %4d misses" \
        $corner $clock $wns $setup_misses $whs $hold_misses]
    }
  }
  lappend figures [format "slew misses %d, capacitance misses %d, fanout misses %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  return $figures
}

# Keep each cell's master and place, to find what the repairs touched
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

set report [open $build/6_eco_report.txt a]
puts $report "# ECO round in mode $mode, constraints $::env(SDC)"
set before [timing_figures]
foreach line $before {
  puts $report "before $line"
  puts "eco: $mode before, $line"
}

# Take the fill out, so that repairs find room, and repair
remove_fillers
set original [cell_states]
global_route -start_incremental
repair_design -slew_margin 20
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Find new, resized and moved cells, and drop the wires of their nets
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name]
      && [dict get $original $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  lappend touched $inst
}
set removed [expr {[dict size $original] - ([llength [$block getInsts]] - [llength $touched])}]
set nets [dict create]
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
puts "eco: $mode, [llength $touched] cells added, resized or moved, $removed removed, [dict size $nets] nets to route again"
puts $report "changed [llength $touched] cells added, resized or moved, $removed removed, [dict size $nets] nets routed again"

# Route the touched nets again, the rest stays as it is
if {[dict size $nets] || $removed} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/6_eco_${mode}_drc.rpt -droute_time_limit 2700 -verbose 1
} else {
  global_route -end_incremental
}

# Fill every row again, in each Vt's own cells since the implant layers differ
set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

# Time the result on new extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set after [timing_figures]
foreach line $after {
  puts $report "after  $line"
  puts "eco: $mode after, $line"
}
close $report
write_db $build/$::env(ECO_OUTPUT)

# The last round writes the routed views and the routed report
if {[info exists ::env(ECO_FINAL)] && $::env(ECO_FINAL)} {
  write_def $build/final.def
  write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $build/final.v
  write_spef $build/final.spef
  set report [open $build/5_route_report.txt w]
  puts $report "# Routed design after the ECO, extracted wires, 5% OCV, constraints $::env(SDC)"
  foreach line $after {
    puts $report $line
  }
  close $report
  report_tree $build/5_route_tree.txt
}
