# Abstract view

set stage_input $::env(BUILD_DIR)/final.odb
source flow/setup.tcl
write_abstract_lef -bloat_occupied_layers $build/handoff/dpb.lef
