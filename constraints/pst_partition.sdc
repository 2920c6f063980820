source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "pst_partition.sdc: unknown mode $mode"
}

# core clock
set period [expr {$mode eq "shift" ? 10000.0 : 714.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan enable
# func holds scan_en at 0 so that the bank clock gates follow their enables and the macro writes are live.
# shift holds it at 1, which opens every clock gate and selects the scan inputs of the flops.
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register file has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

set outside [at_mean_arrival clk]

# tag-pipe ports, outer edge
# The slice registers that drive the inputs sit on a leaf up to 40 ps ahead of
# the mean at FF, so the inputs' hold margin carries that lead besides the
# clock that the strip and the tap do not share.
set tag_inputs [get_ports {upd_valid upd_data flush_ready flush_empty}]
set tag_outputs [get_ports {upd_ready flush_valid flush_data}]
set_input_delay {*}$outside -max 215 $tag_inputs
set_input_delay {*}$outside -min -85 $tag_inputs
set_output_delay {*}$outside -max 290 $tag_outputs
set_output_delay {*}$outside -min 0 $tag_outputs

# spine ports, inner edge
set spine_inputs [get_ports {rst_n spine_walk}]
set_input_delay {*}$outside -max 400 $spine_inputs
set_input_delay {*}$outside -min -45 $spine_inputs
set_output_delay {*}$outside -max 400 [get_ports spine_drops]
set_output_delay {*}$outside -min 0 [get_ports spine_drops]

# hop, north in and south out
set_input_delay {*}$outside -max 400 [get_ports hop_in]
set_input_delay {*}$outside -min -45 [get_ports hop_in]
set_output_delay {*}$outside -max 400 [get_ports hop_out]
set_output_delay {*}$outside -min 0 [get_ports hop_out]

# scan chain
# A segment ends in a lockup latch that launches on the falling edge, so the
# next segment's input arrives after half a period.
set_input_delay {*}$outside -max [expr {0.60 * $period}] [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max [expr {0.30 * $period}] [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
