source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLAT_ODB)

# fill, tap and decap cells have no timing
write_verilog -remove_cells [find_physical_only_masters] $::env(FLAT_NETLIST)
