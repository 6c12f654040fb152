# Routing repair

set stage_input $::env(BUILD_DIR)/5_route.odb
set corners {slow SS fast FF}
set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Collect the signal nets that detailed routing left in its violation report
set names {}
set input [open $build/5_route_drc.rpt]
foreach {- name} [regexp -all -inline {net:(\S+)} [read $input]] {
  if {$name ni $names && [[$block findNet $name] getSigType] eq "SIGNAL"} {
    lappend names $name
  }
}
close $input
puts "route_repair: [llength $names] signal nets with violations"

# Route those nets again from new guides, with the rest of the wiring kept
global_route -start_incremental
foreach name $names {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build/5_route_repair_congestion.rpt
detailed_route -output_drc $build/5_route_repair_drc.rpt -droute_time_limit 2700 -verbose 1
estimate_parasitics -global_routing

write_db $build/5_route_repair.odb
