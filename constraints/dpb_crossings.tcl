# dpb clock crossings and asynchronous inputs

# Bound every crossing launched on pclk to 800 ps. Its Gray pointers and
# handshakes must arrive within one pclk period with both clock skews added,
# and no other pclk-launched crossing needs more.
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks {mclk apb_clk scan_clk}]

# Bound the other crossings to 1.0 ns, since each ends in a synchronizer or a bus that one holds stable
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks {pclk apb_clk scan_clk}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks {pclk mclk scan_clk}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {pclk mclk apb_clk}]

# Drop hold on the crossings, since the clocks are asynchronous and the synchronizers absorb any order
set_false_path -hold -from [get_clocks pclk] -to [get_clocks {mclk apb_clk scan_clk}]
set_false_path -hold -from [get_clocks mclk] -to [get_clocks {pclk apb_clk scan_clk}]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks {pclk mclk scan_clk}]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {pclk mclk apb_clk}]

# Bound the resets like crossings, since they assert asynchronously and release through a synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_ports {pclk_rst_n mclk_rst_n apb_rst_n}]

# Drop hold on the resets, since their release is synchronized
set_false_path -hold -from [get_ports {pclk_rst_n mclk_rst_n apb_rst_n}]
