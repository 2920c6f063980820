source $::env(PARTITION_SDC)

set_output_delay 100 -clock clk [get_ports hop_out_late]
