# Extraction of a routed DEF in OpenROAD, with the kit's extraction rules and
# the platform's cut resistances, for timing on the same parasitics as the
# sign-off timer's. Inputs come by environment: EXTRACT_LEFS, EXTRACT_DEF,
# EXTRACT_RULES, EXTRACT_RC (the platform's layer values) and EXTRACT_SPEF.
foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)
# The platform gives each cut's resistance in kilohms; the extractor reads a
# layer's resistance in ohms.
set source [open $::env(EXTRACT_RC)]
set cuts 0
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
    incr cuts
  }
}
close $source
if {$cuts == 0} { error "extract_routed.tcl: no cut resistance in $::env(EXTRACT_RC)" }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
