# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: M1 and M2 rails in the spine, M5 straps to reach them, M8 and M9 over the die
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The M8 pairs stand 2 um or more clear of the slices' north and south edges, where a
# via stack that straddles an edge runs into the slice's obstructions.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
# Their M6 supply straps run along x like the M8 straps, so a direct M6 to M8 via would
# lie along the whole slice and close M7 to vertical wires there. M7 straps across them
# carry the connection instead.
define_pdn_grid -name slices -macro -cells {pcc_slice} -halo {0 0 0 0} -voltage_domains CORE
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.544 -pitch 20.0 -offset 5.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch {0.34 0.08}
