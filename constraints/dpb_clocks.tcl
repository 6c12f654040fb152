# dpb clocks

# Create the port clocks
create_clock -name pclk -period 1000 [get_ports pclk]
create_clock -name mclk -period 1250 [get_ports mclk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Set uncertainty
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -setup 40 [get_clocks mclk]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# Propagate clocks behind the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate cells and nets for OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the macros further, since they have a typical view only
foreach macro {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}
