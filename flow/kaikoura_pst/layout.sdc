source $::env(TOP_CONSTRAINTS)

# The scan enable stays free in layout, so that the shift paths along the
# chains get hold repair too; sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
