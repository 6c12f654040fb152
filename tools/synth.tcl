# Synthesis of dpb

lassign $argv out_dir sdc_file file_list
set top dpb
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Read the SS libraries, macros last
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ SIMPLE AO OA INVBUF} {
    set file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    read_liberty $file
  }
}
foreach macro {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# Bar cells without a scan twin
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# Keep registers by name for the RTL check
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_design_rules -same_polarity -keep_macros -keep_cells
set_register_policy keep
set_keep_registers

set sources {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
  if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $handle
read_rtl -top $top {*}$sources
link_design $top

# Keep every instantiated clock gate, also an always-enabled one
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir constraints -read_dir /opt/signoff $sdc_file
synthesize -effort medium -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v

# Count cells, flops per clock and the SLVT share
set report [open $out_dir/synth_counts.txt w]
set cells [get_cells *]
set slvt [get_cells * -filter "ref_name =~ *_ASAP7_75t_SL"]
puts $report [format "cells %d" [llength $cells]]
puts $report [format "slvt_cells %d (%.1f%%)" [llength $slvt] [expr {100.0 * [llength $slvt] / [llength $cells]}]]
foreach clock {pclk mclk apb_clk} {
  set rise [llength [all_registers -edge_triggered -rise_clock $clock]]
  set fall [llength [all_registers -edge_triggered -fall_clock $clock]]
  puts $report [format "flops %-8s rising %6d falling %6d" $clock $rise $fall]
}
puts $report [format "flops all %d" [llength [all_registers -edge_triggered]]]
close $report
