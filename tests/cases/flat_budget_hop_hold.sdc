create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set outside [at_mean_arrival clk]

# tag pipes
set_input_delay {*}$outside -max 545 [get_ports {upd_valid upd_data flush_ready}]
set_input_delay {*}$outside -min -15 [get_ports {upd_valid upd_data flush_ready}]
set_output_delay {*}$outside -max 545 [get_ports {upd_ready flush_valid flush_data}]
set_output_delay {*}$outside -min 0 [get_ports {upd_ready flush_valid flush_data}]

# spine
set_input_delay {*}$outside -max 400 [get_ports {rst_n spine_walk}]
set_input_delay {*}$outside -min -45 [get_ports {rst_n spine_walk}]
set_output_delay {*}$outside -max 400 [get_ports spine_drops]
set_output_delay {*}$outside -min 0 [get_ports spine_drops]

# hop
# A hop word held 200 ps past the receiver's mean clock is more than a
# neighbour's register, launched from its own tap, gives.
set_input_delay {*}$outside -max 400 [get_ports hop_in]
set_input_delay {*}$outside -min 200 [get_ports hop_in]
set_output_delay {*}$outside -max 400 [get_ports hop_out]
set_output_delay {*}$outside -min 0 [get_ports hop_out]

# scan
set_input_delay {*}$outside -max 178.5 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 178.5 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
