# global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# M1 and M2 rails with M5 and M6 straps feed the top's own rows. M7 crosses
# the whole die, partitions included, and carries M8 and M9 down to the M6
# supply pins of the partitions.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 21.6 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 21.6 -offset 5.0 -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default via arrays on V6 and V8 break the kit's cut spacing, so the
# cut pitch is set there.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
# The halo keeps the top's rails and M5 and M6 straps off the partitions' edges.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells pst_partition -halo 0.5
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
