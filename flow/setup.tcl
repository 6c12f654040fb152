# Design setup

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set macros {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64}
set_thread_count $::env(THREADS)

# Run the stage hook that the make include names, if any
if {[info exists ::env(STAGE_HOOK)] && $::env(STAGE_HOOK) ne ""} {
  source $::env(STAGE_HOOK)
}

# Read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Read the SS corner, or SS and FF where the stage names both, macros last
# in each. The macros have a typical view only, which serves both corners.
if {![info exists corners]} {
  set corners {}
}
if {[llength $corners]} {
  define_corners {*}[dict keys $corners]
}

# Copy a typical view under a library name of its own, since a second corner
# can't read a library of the same name again
proc corner_copy {file corner} {
  global build
  file mkdir $build/lib
  set copy $build/lib/[file rootname [file tail $file]]_$corner.lib
  set input [open $file]
  set text [read $input]
  close $input
  regsub {library\s*\(\s*([^\s)]+)\s*\)} $text "library (\\1_$corner)" text
  set output [open $copy w]
  puts -nonewline $output $text
  close $output
  return $copy
}

foreach corner [expr {[llength $corners] ? [dict keys $corners] : {{}}}] {
  set process [expr {$corner eq "" ? "SS" : [dict get $corners $corner]}]
  set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach vt {LVT RVT SLVT} {
    foreach group {SEQ SIMPLE AO OA INVBUF} {
      read_liberty {*}$option [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]] 0]
    }
  }
  foreach macro $macros {
    set file $platform/lib/NLDM/$macro.lib
    if {$corner ne "" && $corner ne [lindex $corners 0]} {
      set file [corner_copy $file $corner]
    }
    read_liberty {*}$option $file
  }
}

# Load the design
if {[string match *.odb $stage_input]} {
  read_db $stage_input
} else {
  read_verilog $::env(NETLIST)
  link_design dpb
}
read_sdc $::env(SDC)

# Set wire values and cell choice
source $platform/setRC.tcl
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# Convert database units to microns
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Route on M2 to M7 once tracks exist
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
if {[string match *.odb $stage_input]} {
  set_layers
}

# Stop on an unconstrained endpoint. Input ports that drive nothing count as
# endpoints once port delays refer to the built tree, and are passed over.
proc check_constraints {} {
  with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
  set open {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set port [[ord::get_db_block] findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT"
        && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} continue
    lappend open $name
  }
  if {[llength $open]} {
    error "check: [llength $open] unconstrained endpoints, first [lindex $open 0]"
  }
  puts "check: no unconstrained endpoint"
}

# Stop on a macro outside the core or turned other than R0 or MY
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY} || ![$inst isFixed]
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "check: macro [$inst getName] is [$inst getOrient] at [$box xMin] [$box yMin], [$inst getPlacementStatus]"
    }
  }
  puts "check: every macro fixed in the core, R0 or MY"
}

# Stop on a supply pin off its net, or a grid in pieces
proc check_supplies {args} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne ([$iterm getSigType] eq "POWER" ? "VDD" : "VSS")} { incr open }
    }
  }
  if {$open} {
    error "check: $open supply pins are not on their supply net"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  puts "check: every supply pin on its net"
}

# Write the insertion from each PLL pin to its sinks, flops and macro clock
# pins alike, and the skew between them, midway between early and late
proc report_tree {file} {
  set output [open $file w]
  puts $output "# Clock insertion from the PLL pin, OCC flops left out (ps)"
  foreach corner {slow fast} {
    foreach clock {pclk mclk} {
      set arrivals {}
      set pins [all_registers -clock $clock -clock_pins]
      foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "is_clock"] {
        lappend pins $pin
      }
      foreach pin [lsort -unique $pins] {
        set name [get_full_name $pin]
        if {[string match u_occ_* $name]} continue
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
          lappend arrivals [list [expr {($early + $late) / 2}] $name]
        }
      }
      set arrivals [lsort -real -index 0 $arrivals]
      lassign [lindex $arrivals 0] first first_pin
      lassign [lindex $arrivals end] last last_pin
      puts $output [format "%-5s %-5s %6d sinks, insertion %6.1f to %6.1f, skew %5.1f (earliest %s, latest %s)" \
        $corner $clock [llength $arrivals] $first $last [expr {$last - $first}] $first_pin $last_pin]
    }
  }
  close $output
}
