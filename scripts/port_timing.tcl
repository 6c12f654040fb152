# Port timing of the routed layout or of its timing model

set role $::env(ROLE)
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set sdc $::env(SDC)
set work $::env(WORK)
set platform $::env(PLATFORM_DIR)
set process [dict get {slow SS fast FF} $corner]

# Read the cells of the corner, macros last
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ SIMPLE AO OA INVBUF} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]] 0]
  }
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Port groups by edge and interface
set groups {
  north {ref_* rec_* ngb_* dbk_*}
  axi {axi_*}
  apb {apb_p* apb_irq}
  scan {scan_in* scan_en test_mode scan_out*}
}

sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
puts "port_timing: read the $process cells"

# Note the ports that the constraints hold by case analysis or give a delay
set held {}
set delayed {}
set bounded {}
proc ports_of {objects} {
  lmap object $objects { expr {[string first / [get_full_name $object]] < 0 ? [get_full_name $object] : [continue]} }
}
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
  lappend ::held {*}[ports_of $objects]
  if {[llength $objects]} { sdc_set_case_analysis $value $objects }
}
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay {args} {
  lappend ::delayed {*}[ports_of [lindex $args end]]

  # Note the inputs launched from a virtual clock, which only a maximum
  # delay bounds (the pixel and AXI inputs in shift). The model cannot carry
  # that bound, so it times them against the virtual clock's period.
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  if {![llength [get_property [get_clocks $clock] sources]]} {
    lappend ::bounded {*}[ports_of [lindex $args end]]
  }
  sdc_set_input_delay {*}[shifted input $args]
}
proc set_output_delay {args} {
  lappend ::delayed {*}[ports_of [lindex $args end]]
  sdc_set_output_delay {*}[shifted output $args]
}

# Leave the delays as they are in flat timing. In the model's, move them by
# the reference arrival of the flat layout, since the model's arcs start at
# its clock pins.
proc shifted {command arguments} {
  if {$::role eq "flat"} {
    return $arguments
  }
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  set edge [expr {"-clock_fall" in $arguments ? "fall" : "rise"}]
  set side [expr {"-max" in $arguments ? "max" : "min"}]
  set shift $::latency($clock,$edge,[expr {$side eq "max" ? "late" : "early"}])
  # Find the delay value, which may stand before or after the options
  set index 0
  while {$index < [llength $arguments] - 1} {
    set word [lindex $arguments $index]
    if {$word in {-clock -reference_pin}} {
      incr index 2
    } elseif {[string is double -strict $word]} {
      break
    } else {
      incr index
    }
  }
  set value [expr {[lindex $arguments $index] + ($command eq "input" ? $shift : -$shift)}]
  return [lreplace $arguments $index $index $value]
}

# Time the flat layout, and write each clock's reference arrival that its
# port delays count from
if {$role eq "flat"} {
  read_verilog $handoff/dpb.v
  link_design dpb
  puts "port_timing: linked the flat netlist"

  # Take the enables of the OCC scan clock gates off their nets. The timer
  # passes no rising edge through a clock gate whose enable is held at 1,
  # which test_mode does in shift, and 11 chain heads were then untimed.
  # An open enable keeps the gate's clock arc, and no port path runs
  # through the enable.
  foreach pin [get_pins -hierarchical *u_scan_gate.u_icg/ENA] {
    disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
    puts "port_timing: took [get_full_name $pin] off its net"
  }
  read_spef $handoff/dpb.spef
  puts "port_timing: read the parasitics"
  set ::clock_tree_built 1
  read_sdc $sdc
  puts "port_timing: read [file tail $sdc]"
  set output [open $work/latency.tcl w]
  foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    # Count from the clock's edge where it reaches no register in this mode,
    # or where it is virtual
    set words [expr {[llength [get_property [get_clocks $clock] sources]] ? [at_mean_arrival $clock] : {}}]
    if {[llength $words] <= 2} {
      foreach key {rise,early rise,late fall,early fall,late} {
        puts $output [list set latency($clock,$key) 0.0]
      }
      puts "port_timing: $clock reaches no register, its port delays count from the clock's edge"
      continue
    }
    set reference [lindex $words end]
    set period [get_property [get_clocks $clock] period]
    with_output_to_variable text [list report_arrival $reference]
    set number {([-0-9.e]+)}
    foreach {edge pattern offset} [list rise "\\($clock \\^\\) r $number:$number" 0.0 \
                                       fall "\\($clock v\\) r \\S+ f $number:$number" [expr {$period / 2.0}]] {
      if {![regexp $pattern $text -> early late]} {
        error "port_timing: no $edge arrival of $clock at [get_full_name $reference]:\n$text"
      }
      puts $output [list set latency($clock,$edge,early) [expr {$early - $offset}]]
      puts $output [list set latency($clock,$edge,late) [expr {$late - $offset}]]
    }
    puts "port_timing: $clock counts from [get_full_name $reference]"
  }
  close $output
}

# Time the model as a black box under the same constraints. The case
# analysis on inner pins is in the model already.
if {$role eq "model"} {
  read_liberty $::env(MODEL)
  read_verilog $work/wrapper.v
  link_design dpb_wrapper
  source $work/latency.tcl
  proc at_mean_arrival {clock} { list -clock $clock }
  rename source tcl_source
  proc source {file} {
    if {$file ne "/opt/signoff/sdc.tcl"} { uplevel 1 [list tcl_source $file] }
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  rename source {}
  rename tcl_source source
}

# Write the worst setup and hold slack of each group, apart for paths that
# only a maximum delay bounds. Ports held by case analysis are left out: a
# path search from a held port in shift had not ended after ten minutes.
# Path groups follow the capture clock, so the worst path of each is enough.
proc worst {paths} {
  set result {}
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set kind [expr {[$path is_path_delay] || $start in $::bounded ? "bound" : "budget"}]
    set slack [$path slack]
    if {$slack > 1e20} continue
    if {![dict exists $result $kind] || $slack < [lindex [dict get $result $kind] 0]} {
      dict set result $kind [list $slack $path]
    }
  }
  return $result
}

set output [open $work/$role.tsv w]
set report [open $work/$role.paths w]
foreach {group patterns} $groups {
  foreach direction {input output} {
    set ports [lmap port [get_ports -quiet -filter "direction == $direction" $patterns] {
      set name [get_full_name $port]
      expr {$name in $held || ($::role eq "model" && $name in $::bounded) ? [continue] : $port}
    }]
    if {![llength $ports]} continue
    foreach {check delay} {setup max hold min} {
      set option [expr {$direction eq "input" ? "-from" : "-to"}]
      set paths [find_timing_paths $option $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      set found [worst $paths]
      puts "port_timing: $group $direction $check, [llength $paths] path groups"
      foreach kind {budget bound} {
        if {[dict exists $found $kind]} {
          lassign [dict get $found $kind] slack path
          set value [format %.2f [sta::time_sta_ui $slack]]
          puts $report "\n# $group $direction $check $kind"
          with_output_to_variable text [list sta::report_path_end $path]
          puts $report $text
        } else {
          set value none
        }
        puts $output [join [list $group $direction $check $kind $value] "\t"]
      }
    }
  }
}
close $output
close $report

# Write the slack of each port that has a delay, the slack of its worst path
set output [open $work/$role.ports.tsv w]
foreach {group patterns} $groups {
  foreach port [get_ports -quiet $patterns] {
    set name [get_full_name $port]
    if {$name in $held || $name in $bounded || $name ni $delayed} continue
    set slacks {}
    foreach property {slack_max slack_min} {
      set value [get_property $port $property]
      lappend slacks [expr {[string is double -strict $value] && abs($value) < 1e20 ? [format %.2f $value] : "none"}]
    }
    puts $output [join [list $group $name [get_property $port direction] {*}$slacks] "\t"]
  }
}
close $output
puts "port_timing: wrote $work/$role.tsv, $role.paths and $role.ports.tsv"
