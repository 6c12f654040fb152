# dpb south edge, AXI4 on mclk

set outside [at_mean_arrival mclk]
set_input_delay {*}$outside -max 625 [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$outside -max 625 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" axi_*]
