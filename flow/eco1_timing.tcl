# Slack of a routed design in one mode

set stage_input $::env(DESIGN)
set corners {slow SS fast FF}
set ::clock_tree_built 1
set label $::env(LABEL)
set mode $::env(MODE)
source flow/setup.tcl
foreach clock [all_clocks] {
  if {[llength [get_property $clock sources]]} {
    set_propagated_clock $clock
  }
}

# Time the routed wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Print the worst setup and hold slack of each clock at each corner
set output [open $::env(OUTPUT).new w]
foreach corner {slow fast} {
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set line [format "%-6s %-8s %-4s %-9s" $label $mode [dict get $corners $corner] $clock]
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -to [get_clocks $clock] -corner $corner \
        -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths]} {
        set worst [tcl::mathfunc::min {*}[lmap path $paths {sta::time_sta_ui [$path slack]}]]
        append line [format " %s %8.1f ps" $kind $worst]
      } else {
        append line [format " %s %8s   " $kind none]
      }
    }
    puts $output $line
    puts "timing: $line"
  }

  # Time the paths through the outputs of the rewired gates
  if {[info exists ::env(GATES)]} {
    set pins [lmap gate $::env(GATES) {get_pins $gate/Y}]
    set line [format "%-6s %-8s %-4s %-9s" $label $mode [dict get $corners $corner] rewired]
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -through $pins -corner $corner \
        -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        error "timing: no path through the rewired gates"
      }
      set worst [tcl::mathfunc::min {*}[lmap path $paths {sta::time_sta_ui [$path slack]}]]
      append line [format " %s %8.1f ps" $kind $worst]
    }
    puts $output $line
    puts "timing: $line"
  }
}
close $output
file rename -force $::env(OUTPUT).new $::env(OUTPUT)
