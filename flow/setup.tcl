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

# Read the SS corner, macros last
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ SIMPLE AO OA INVBUF} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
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

# Stop on an unconstrained endpoint
proc check_constraints {} {
  with_output_to_variable text {check_setup -unconstrained_endpoints}
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count] && $count > 0} {
    error "check: $count unconstrained endpoints"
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
