# dpb drivers, loads and west edge

# Set drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Time APB on scan_clk in the test modes, which clock that domain from it
set apb_clock [expr {$dpb_mode eq "func" ? "apb_clk" : "scan_clk"}]
set outside [at_mean_arrival $apb_clock]
set_input_delay {*}$outside -max 2500 [get_ports -filter "direction == input" apb_p*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" apb_p*]
set_output_delay {*}$outside -max 2500 [get_ports -filter "direction == output" {apb_p* apb_irq}]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" {apb_p* apb_irq}]

# Time scan and test controls on scan_clk
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2500 [get_ports {scan_in* test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* test_mode}]
set_output_delay {*}$outside -max 2500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Time scan_en from the falling edge of scan_clk, after which the tester may move it
set_input_delay {*}$outside -clock_fall -max 2500 [get_ports scan_en]
set_input_delay {*}$outside -clock_fall -min 0 [get_ports scan_en]
