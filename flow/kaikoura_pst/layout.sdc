source $::env(TOP_CONSTRAINTS)

# The scan enable stays free in layout, so that the shift paths along the
# chains get hold repair too; sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# shift paths
# With the enable free, the chains' own paths would be timed at the core
# period. They run only in shift mode, so their setup is bounded by the shift
# period, which also holds where axi_clk captures, and their hold stays on the
# launching edge. The scan ports take the shift mode's budgets.
set shift_period 10000.0
set shift_ends [concat [get_pins */SI] [get_pins u_part*/scan_in] [get_ports scan_out]]
set_input_delay {*}$outside -max [expr {0.25 * $shift_period}] [get_ports scan_in]
set_output_delay {*}$outside -max [expr {0.25 * $shift_period}] [get_ports scan_out]
set_max_delay $shift_period -to $shift_ends
