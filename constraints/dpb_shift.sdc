# dpb scan shift mode

set dpb_mode shift
source constraints/dpb_clocks.tcl

# Hold the test controls for shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Close both OCC pulse gates. In shift each OCC holds its PLL enable low, so only scan_clk reaches the registers.
set_case_analysis 0 [get_pins -hierarchical *u_pll_gate.u_icg/GCLK]

source constraints/dpb_ports.tcl

# Hold the resets inactive. The tester keeps them high while it shifts and
# captures, and a reset pin that bypasses its synchronizer reaches every
# register of its domain, which no 1.0 ns bound covers at speed.
set_case_analysis 1 [get_ports {pclk_rst_n mclk_rst_n apb_rst_n}]
source constraints/dpb_crossings.tcl

# Launch the pixel and memory inputs from a virtual clock at 0 ps. This
# changes no arrival, and lets the exceptions below name one clock in place of
# their 900 ports, which sign-off would otherwise trace one bit at a time.
create_clock -name shift_inputs -period 10000
set_input_delay 0 -clock shift_inputs [get_ports -filter "direction == input" {ref_* rec_* ngb_* dbk_* axi_*}]

# Bound the pixel and memory ports like asynchronous inputs and outputs.
# Every flop takes SI in shift, so none of them is sampled; func and capture
# hold them to their budgets.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks shift_inputs]
set_max_delay 1000 -ignore_clock_latency -to [get_ports -filter "direction == output" {ref_* rec_* ngb_* dbk_* axi_*}]

# Drop hold on the same ports, since nothing samples them in shift
set_false_path -hold -from [get_clocks shift_inputs]
set_false_path -hold -to [get_ports -filter "direction == output" {ref_* rec_* ngb_* dbk_* axi_*}]
