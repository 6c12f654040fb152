# dpb at-speed capture mode

set dpb_mode capture
source constraints/dpb_clocks.tcl

# Hold the test controls for capture
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Close both OCC scan gates. scan_en holds their enables low through capture, but the timer passes a clock through a gate whose enable is only constant.
set_case_analysis 0 [get_pins -hierarchical *u_scan_gate.u_icg/GCLK]

source constraints/dpb_ports.tcl

# Hold the resets inactive. The tester keeps them high while it shifts and
# captures, and a reset pin that bypasses its synchronizer reaches every
# register of its domain, which no 1.0 ns bound covers at speed.
set_case_analysis 1 [get_ports {pclk_rst_n mclk_rst_n apb_rst_n}]

# Hold the scan inputs and drop the paths to the scan outputs. scan_en keeps
# every flop on D in this mode, so scan_in reaches no state and scan_out is
# strobed only in shift, but the timer still checks SI of each chain head
# against the 2.5 ns scan input delay.
set_case_analysis 0 [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

source constraints/dpb_north.tcl
source constraints/dpb_axi.tcl
source constraints/dpb_crossings.tcl
