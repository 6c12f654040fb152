# dpb constraints of the layout flow
#
# The functional constraints with the test controls left free, so that one
# set of repairs serves the three sign-off modes: with test_mode and scan_en
# free, every register sees its PLL clock and scan_clk, and the paths between
# the clock domains that become scan_clk paths in shift get hold repair.

set dpb_mode func
source constraints/dpb_clocks.tcl

source constraints/dpb_ports.tcl

# Pad the hold of the scan inputs by 30 ps. Loaded with SS and FF together,
# the mean scan_clk arrival that their delays refer to falls on a register
# that is 24 ps later at FF than the one that sign-off picks at FF alone,
# and three chain heads then missed hold in shift by up to 9 ps.
set_input_delay {*}[at_mean_arrival scan_clk] -min -30 [get_ports scan_in*]
source constraints/dpb_north.tcl
source constraints/dpb_axi.tcl
source constraints/dpb_crossings.tcl

# Drop the paths between scan_clk and the other clocks. A register takes
# either its PLL clock or scan_clk, never both, since its OCC selects one,
# and each mode file times its own clocks. Clock groups do not override the
# crossing bounds above, so these are false paths.
set_false_path -from [get_clocks scan_clk] -to [get_clocks {pclk mclk apb_clk}]
set_false_path -from [get_clocks {pclk mclk apb_clk}] -to [get_clocks scan_clk]

# Cut the test bypass of each reset synchronizer: in func test_mode holds it
# closed, and in shift and capture the reset pins are held inactive, so no
# sign-off mode times a reset pin through it.
set_disable_timing -from B1 -to Y [get_cells -hierarchical *u_bypass]
