add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 straps are the tile's supply pins, and the top lands its M6 straps on them.
# The rails join the straps by via stacks from M2 to M5. M3 straps under the M5 straps are left out, since
# pdngen joins two parallel straps by one via stack along their whole length, and its M4 shape then breaks
# the width rule of M4 (M4.W.2).
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.216 -spacing 1.944 -pitch 4.32 -offset 2.052 -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen
