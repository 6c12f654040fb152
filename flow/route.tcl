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

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $build/final.v

# Time the routed design on extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $::env(SDC)
write_spef $build/final.spef

# Report slack per clock at each corner, and the tree
set report [open $build/5_route_report.txt w]
puts $report "# Routed design, extracted wires, 5% OCV"
foreach corner {slow fast} {
  foreach clock {pclk mclk apb_clk scan_clk} {
    set setup [find_timing_paths -path_delay max -to [get_clocks $clock] -corner $corner -group_path_count 100000 -endpoint_path_count 1]
    set hold [find_timing_paths -path_delay min -to [get_clocks $clock] -corner $corner -group_path_count 100000 -endpoint_path_count 1]
    set setup_slacks [lmap path $setup {sta::time_sta_ui [$path slack]}]
    set hold_slacks [lmap path $hold {sta::time_sta_ui [$path slack]}]
    set wns [expr {[llength $setup_slacks] ? [format %.1f [tcl::mathfunc::min {*}$setup_slacks]] : "none"}]
    set tns [tcl::mathop::+ 0.0 {*}[lmap slack $setup_slacks {expr {min(0.0, $slack)}}]]
    set whs [expr {[llength $hold_slacks] ? [format %.1f [tcl::mathfunc::min {*}$hold_slacks]] : "none"}]
    set hold_count [llength [lsearch -all -inline -regexp $hold_slacks {^-}]]
    puts $report [format "%-5s %-8s setup WNS %8s ps TNS %10.1f ps, hold worst %8s ps, %d hold misses" \
      $corner $clock $wns $tns $whs $hold_count]
  }
}
close $report
report_tree $build/5_route_tree.txt
