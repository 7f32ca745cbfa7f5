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
# A slice's current enters each of its M6 pins at one point and climbs M7 to the nearest
# M8 strap of its net. Single straps of each net in the 1.2 um gaps that the slice edges
# leave between the pairs cut that M7 run from 10 um to 7.4 um at most.
add_pdn_stripe -grid core -layer M8 -width 0.8 -pitch 20.0 -offset 14.49 -nets {VDD}
add_pdn_stripe -grid core -layer M8 -width 0.8 -pitch 20.0 -offset 19.75 -nets {VSS}
# Narrow M9 straps every 5 um keep the M8 runs to the feed points short, since the M8
# pitch cannot shrink without reaching the slice edges.
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 0.8 -pitch 5.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Two rows of cuts at most, because the stack's M6 pads take the height of the via and
# M6 may be at most 0.64 um wide across its direction.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices
# Their M6 supply straps run along x like the M8 straps, so a direct M6 to M8 via would
# lie along the whole slice and close M7 to vertical wires there. M7 straps across them
# carry the connection instead. A single wide strap breaks the M7 width limit of
# 0.64 um, and a width of a whole number of 64 nm tracks breaks M7.W.3, so VDD and VSS
# alternate in 0.608 um straps with 0.48 um between them, which leaves over 40% of M7
# over the slices for signals. With 0.544 um straps every 20 um the drop was 4.1% (VDD)
# and 4.8% (VSS) against 1.4%, and with 0.544 um straps every 2.176 um 1.43% and 1.44%.
define_pdn_grid -name slices -macro -cells {pcc_slice} -halo {0 0 0 0} -voltage_domains CORE
set slice_width [expr {[[[ord::get_db] findMaster pcc_slice] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set strap_offset [expr {fmod($slice_width / 2 - 0.608, 2.176)}]
add_pdn_stripe -grid slices -layer M7 -width 0.608 -spacing 0.48 -pitch 2.176 -offset $strap_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch {0.34 0.08}
