# Placement

set stage_input $::env(BUILD_DIR)/2_floorplan.odb
source flow/setup.tcl

# Fence the OCCs beside the PLL pins, where both clock trees start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set fence [list [expr {[$pin_box xMin] - round(10.0 * $dbu)}] [$core yMin] \
  [expr {[$pin_box xMin] + round(6.0 * $dbu)}] [expr {[$core yMin] + round(4.32 * $dbu)}]]
set region [odb::dbRegion_create $block occ_fence]
odb::dbBox_create $region {*}$fence
set group [odb::dbGroup_create $region occ_fence]
foreach inst [$block getInsts] {
  if {[string match u_occ_* [$inst getName]]} {
    $group addInst $inst
  }
}
foreach clock {pclk mclk} {
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[[$iterm getInst] getGroup] eq "NULL"} {
      $group addInst [$iterm getInst]
    }
  }
}
puts "place: [llength [$group getInsts]] OCC cells fenced at [lmap value $fence {um $value}]"

# Place for timing, with ideal clocks
set_dont_touch [get_cells -hierarchical *u_icg]
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# Buffer every input and output port, so that no port drives logic or
# leaves it without a buffer of its own, and keep the buffers through
# setup repair, which took out those of apb_paddr[1:0]. Clock ports keep
# their OCCs.
buffer_ports -inputs -outputs
set_dont_touch [get_cells {input* output*}]

# Repair slew, load and setup on the placed wires, with a margin on slew
# for the longer wires of detailed routing
estimate_parasitics -placement
repair_design -slew_margin 20
repair_timing -setup -setup_margin 0

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Stop on an open endpoint, a misplaced macro or an open supply
check_constraints
check_macros
check_supplies
write_db $build/3_place.odb
write_def $build/3_place.def
