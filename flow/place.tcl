# Placement

set stage_input $::env(BUILD_DIR)/2_floorplan.odb
source flow/setup.tcl

# Place for timing, with ideal clocks
set_dont_touch [get_cells -hierarchical *u_icg]
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# Repair slew, load and setup on the placed wires
estimate_parasitics -placement
repair_design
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
