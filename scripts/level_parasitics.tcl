# Netlist and parasitics of a saved stage, for flat timing and power across the levels.
foreach lib $::env(PARASITICS_LIBS) {
  read_liberty $lib
}
read_db $::env(PARASITICS_ODB)

# netlist without fill and taps, which have no function
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(PARASITICS_VERILOG)

source $::env(PLATFORM_DIR)/setRC.tcl

# A placed stage has no wires yet: its parasitics are estimated from the placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(PARASITICS_SPEF)
} else {
  estimate_parasitics -placement -spef_file $::env(PARASITICS_SPEF)
}
