# Routing

set stage_input $::env(BUILD_DIR)/4_cts.odb
set corners {slow SS fast FF}
set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Route globally, and stop on overflow
set_global_routing_layer_adjustment M2-M7 0.2
global_route -congestion_report_file $build/5_route_congestion.rpt -verbose

# Time the ports against the tree on the routed wires, then repair
estimate_parasitics -global_routing
read_sdc $::env(SDC)
global_route -start_incremental
repair_design -slew_margin 20
repair_timing -setup -setup_margin 0

# Pad hold by 20 ps, since the detailed routes came out to 11 ps worse at FF
# than the global ones
repair_timing -hold -hold_margin 20
repair_design -slew_margin 20
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/5_route_congestion_repair.rpt
write_db $build/5_global_route.odb

# Route in detail. The kit has no antenna rules, so there is nothing to
# check or repair for them.
detailed_route -output_drc $build/5_route_drc.rpt -droute_time_limit 2700 -verbose 1

# Fill every row, in each Vt's own cells since the implant layers differ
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

write_db $build/5_route.odb
