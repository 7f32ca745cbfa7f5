# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6
# M5 straps every 2.7 um keep the rails' share of the drop small: at 5.4 um the cells
# beside the east column dropped about 2.5 times as much.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros: their M4 supply bars meet M5 straps of their own
# With core straps 5.4 um apart, a bank 8.4 um wide met a single pair of them, and the
# register files dropped 0.7% behind it. Straps every 1.08 um over each macro feed its
# bars from the M6 straps above.
define_pdn_grid -name macros -macro -cells {fakeram.* fakeregfile.*} -halo {1.0 1.0 1.0 1.0} \
  -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
