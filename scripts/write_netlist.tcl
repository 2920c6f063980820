source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(NETLIST_ODB)
write_verilog -remove_cells [find_physical_only_masters] $::env(NETLIST_FILE)
