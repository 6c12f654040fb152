# Scan enable arrival report

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set macros {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64}
foreach name {DESIGN SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "scan_en_report: FAIL, $name does not name a readable file"
    exit 2
  }
}
set design $::env(DESIGN)

# Bound the arrival of each transition, in ps from the scan_en port at SS.
# A fall must reach every SE pin before the first PLL pulse of the OCC, and a
# rise before the next scan_clk edge.
set bounds {
  fall pclk 1978
  fall mclk 2468
  rise pclk 2399
  rise mclk 2399
}

# Hold the clock insertion that the bounds count on
set launch_credits {pclk 200 mclk 200}
set shift_credits {pclk 300 mclk 300}
set periods {pclk 1000 mclk 1250}

# Read the slow corner's cells and macros
puts "scan_en_report: reading SS Liberty"
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ SIMPLE AO OA INVBUF} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Load the design
puts "scan_en_report: reading $design"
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

# Derate and drive as sign-off does
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Annotate parasitics
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
puts "scan_en_report: parasitics from $::env(SPEF)"
read_spef $::env(SPEF)

proc fail_early {message} {
  puts "scan_en_report: FAIL, $message"
  exit 2
}

proc measured {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# Find the earliest active clock edge over a set of flops
proc earliest_edge {cells} {
  set earliest {1e9 ""}
  foreach cell $cells {
    set edge [expr {[string match SDFL* [get_property [get_lib_cells -of_objects $cell] name]] ? "fall" : "rise"}]
    set pin [get_pins -of_objects $cell -filter "name == CLK"]
    set arrival [get_property $pin arrival_min_$edge]
    if {![measured $arrival]} {
      fail_early "no clock arrives at [get_full_name $pin]"
    }
    if {$arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
  }
  return $earliest
}

# Sort the scan flops by the PLL clock that reaches them
create_clock -name pclk -period [dict get $periods pclk] [get_ports pclk]
create_clock -name mclk -period [dict get $periods mclk] [get_ports mclk]
set_propagated_clock [all_clocks]
foreach domain {pclk mclk} {
  set flops {}
  foreach cell [all_registers -cells -edge_triggered -clock $domain] {
    if {[llength [get_pins -of_objects $cell -filter "name == SE"]]} {
      lappend flops $cell
    }
  }
  if {[llength $flops] == 0} {
    fail_early "no scan flop is clocked by $domain"
  }
  dict set scan_flops $domain $flops
  foreach cell $flops {
    set name [get_full_name $cell]
    if {[info exists owner($name)]} {
      fail_early "$name is clocked by both $owner($name) and $domain"
    }
    set owner($name) $domain
  }
  puts "scan_en_report: $domain has [llength $flops] scan enable pins"
}

# Compare the earliest PLL edge at a scan flop with the latest at the first
# stage of the OCC's scan_en synchronizer
set failed 0
foreach domain {pclk mclk} {
  set stages [get_cells -quiet u_occ_$domain.u_scan_en_sync.stage1*]
  if {[llength $stages] != 1} {
    fail_early "found [llength $stages] first synchronizer stages in u_occ_$domain"
  }
  set stages [get_pins -of_objects $stages -filter "name == CLK"]
  set stage_arrival [get_property $stages arrival_max_rise]
  if {![measured $stage_arrival]} {
    fail_early "no clock arrives at [get_full_name $stages]"
  }
  lassign [earliest_edge [dict get $scan_flops $domain]] launch pin
  set credit [expr {$launch - $stage_arrival}]
  set assumed [dict get $launch_credits $domain]
  set verdict [expr {$credit >= $assumed ? "PASS" : "FAIL"}]
  puts [format "%s launch credit %s %.1f ps (edge %.1f ps at %s, synchronizer %.1f ps), bounds count %d ps" \
    $verdict $domain $credit $launch $pin $stage_arrival $assumed]
  if {$verdict eq "FAIL"} { set failed 1 }
}

# Find the earliest scan_clk edge at a scan flop, which passes the OCC's
# scan gate
delete_clock [get_clocks pclk]
delete_clock [get_clocks mclk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [all_clocks]
foreach domain {pclk mclk} {
  lassign [earliest_edge [dict get $scan_flops $domain]] credit pin
  set assumed [dict get $shift_credits $domain]
  set verdict [expr {$credit >= $assumed ? "PASS" : "FAIL"}]
  puts [format "%s shift credit %s %.1f ps at %s, bounds count %d ps" $verdict $domain $credit $pin $assumed]
  if {$verdict eq "FAIL"} { set failed 1 }
}

# Launch scan_en at 0 ps from a clock that reaches no register, so that
# every arrival counts from the port
create_clock -name scan_en_port -period 10000
set_input_delay 0 -clock scan_en_port [get_ports scan_en]

# Measure both transitions at every SE pin
puts "scan_en_report: timing scan_en at SS with a late derate of 1.05"
foreach {transition domain bound} $bounds {
  set latest {-1e9 ""}
  set count 0
  foreach cell [dict get $scan_flops $domain] {
    set pin [get_pins -of_objects $cell -filter "name == SE"]
    set arrival [get_property $pin arrival_max_$transition]
    if {![measured $arrival]} {
      fail_early "scan_en does not reach [get_full_name $pin] ($transition)"
    }
    incr count
    if {$arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  set window [expr {$transition eq "fall" ? "fall to launch" : "rise to shift"}]
  set margin [expr {$bound - [lindex $latest 0]}]
  set verdict [expr {$margin >= 0 ? "PASS" : "FAIL"}]
  puts [format "%s %s %s: %d SE pins, latest %.1f ps at %s, bound %d ps, margin %.1f ps" \
    $verdict $window $domain $count {*}$latest $bound $margin]
  if {$verdict eq "FAIL"} { set failed 1 }
}

if {$failed} {
  puts "scan_en_report: FAIL"
  exit 1
}
puts "scan_en_report: PASS"
exit 0
