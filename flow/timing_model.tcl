# Timing model of one mode and corner

# Load one corner alone, since a second one would leak into the model
set mode $::env(MODE)
set corner $::env(CORNER)
set stage_input $::env(BUILD_DIR)/final.odb
set corners [list $corner [dict get {slow SS fast FF} $corner]]
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

# Extract the routed wires and time the ports against the tree
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
read_sdc $::env(SDC)

write_timing_model -library_name dpb_${mode}_$corner $build/handoff/lib/dpb_${mode}_$corner.lib
if {$corner eq "slow"} {
  write_sdc $build/handoff/sdc/dpb_$mode.sdc
}
