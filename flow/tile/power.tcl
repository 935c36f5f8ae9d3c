add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 straps are the tile's supply pins, and the top lands its M6 straps on them.
# M3 straps lie under each M5 strap so that every rail crossing gets a full via stack.
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M3 -width 0.09 -spacing 2.07 -pitch 4.32 -offset 2.115 -extend_to_boundary
add_pdn_stripe -grid tile -layer M5 -width 0.216 -spacing 1.944 -pitch 4.32 -offset 2.052 -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M3}
add_pdn_connect -grid tile -layers {M3 M5}
pdngen
