source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "kaikoura_pst.sdc: unknown mode $mode"
}

# core clock
set period [expr {$mode eq "shift" ? 10000.0 : 714.0}]
create_clock -name clk -period $period [get_ports clk]

# axi clock
if {$mode eq "func"} {
    # a flat netlist keeps the hierarchy in the instance name
    set divider_gate [get_pins -quiet u_spine.u_divider.u_gate.u_icg/GCLK]
    if {![llength $divider_gate]} {
        set divider_gate [get_pins u_spine/u_divider/u_gate/u_icg/GCLK]
    }
    # the divider's clock gate passes every second pulse of clk, so axi_clk takes edges 1, 2 and 5 of clk.
    # shift mode holds the gate open, and the same registers then run on clk itself.
    create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $divider_gate
    # the bus master receives axi_clk on axi_clk_out, and the s_axi ports are timed against that pin
    create_generated_clock -name axi_clk_out -source $divider_gate -master_clock axi_clk -divide_by 1 [get_ports axi_clk_out]
} else {
    # the open gate forwards clk itself to the bus master in shift mode
    create_generated_clock -name axi_clk_out -source [get_ports clk] -divide_by 1 [get_ports axi_clk_out]
}

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan enable
# func holds scan_en at 0 so that the clock gates follow their enables and the macro writes are live.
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

set outside [at_mean_arrival clk]

# tag pipes, west and east
set tag_inputs [get_ports {tp_upd_valid tp_upd_data tp_flush_ready}]
set tag_outputs [get_ports {tp_upd_ready tp_flush_valid tp_flush_data}]
set_input_delay {*}$outside -max [expr {0.65 * 714}] $tag_inputs
set_input_delay {*}$outside -min 0 $tag_inputs
set_output_delay {*}$outside -max [expr {0.65 * 714}] $tag_outputs
set_output_delay {*}$outside -min 0 $tag_outputs

# core flush handshake, north
set_input_delay {*}$outside -max [expr {0.55 * 714}] [get_ports core_flush_ack]
set_input_delay {*}$outside -min 0 [get_ports core_flush_ack]
set_output_delay {*}$outside -max [expr {0.55 * 714}] [get_ports core_flush_req]
set_output_delay {*}$outside -min 0 [get_ports core_flush_req]

# dram drain handshake, south
set_input_delay {*}$outside -max [expr {0.50 * 714}] [get_ports dram_drain_ack]
set_input_delay {*}$outside -min 0 [get_ports dram_drain_ack]
set_output_delay {*}$outside -max [expr {0.50 * 714}] [get_ports dram_drain_req]
set_output_delay {*}$outside -min 0 [get_ports dram_drain_req]

# power-fail status, north
set status_outputs [get_ports {pf_active pf_done pf_miss}]
set_output_delay {*}$outside -max [expr {0.50 * 714}] $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# axi4-lite slave, north
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr s_axi_wvalid s_axi_wdata s_axi_wstrb s_axi_bready s_axi_arvalid s_axi_araddr s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp s_axi_arready s_axi_rvalid s_axi_rdata s_axi_rresp}]
if {$mode eq "func"} {
    set axi_outside [at_mean_arrival axi_clk_out]
} else {
    set axi_outside $outside
}
set_input_delay {*}$axi_outside -max [expr {0.40 * 1428}] $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max [expr {0.40 * 1428}] $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# scan chains, south
set scan_budget [expr {0.25 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
if {$mode eq "func"} {
    # func holds scan_en low, so the partitions' flops take their data inputs and the links of the chains into
    # the partitions carry nothing. Equivalence of each level's netlist with scan_en at 0 against the RTL, which
    # reads no scan input, proves it. The partitions' views keep these arcs, because they serve both modes.
    set_false_path -to [get_pins u_part*/scan_in]
    # scan_out is defined in shift only, and the func equivalence leaves it out, so the chain ends are not timed in func
    set_false_path -to [get_ports scan_out]
}

# asynchronous inputs
set async_inputs [get_ports {rst_n axi_rst_n pwr_fail_warn}]
# rst_n, axi_rst_n and pwr_fail_warn change with no relation to clk and reach only their two-stage synchronisers.
# Each wire is bounded to one core cycle, because the reset lengths and the deadline count from the pin.
set_max_delay -ignore_clock_latency 714 -from $async_inputs
# an asynchronous input has no clock edge to hold against
set_false_path -hold -from $async_inputs
