# dpb north edge, pixel pipeline on pclk

set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 400 [get_ports -filter "direction == input" {ref_* rec_* ngb_* dbk_*}]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" {ref_* rec_* ngb_* dbk_*}]
set_output_delay {*}$outside -max 400 [get_ports -filter "direction == output" {ref_* rec_* ngb_* dbk_*}]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" {ref_* rec_* ngb_* dbk_*}]
