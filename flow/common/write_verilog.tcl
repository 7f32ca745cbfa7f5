read_db $::env(STAGE_ODB)

# Scan inputs are open until the chains are stitched. The copy for the equivalence check
# ties them low, which changes nothing while scan_en is low.
set block [ord::get_db_block]
set tie_net ""
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || [$scan_input getNet] ne "NULL"} continue
  if {$tie_net eq ""} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_input_tie]
    set tie_net [odb::dbNet_create $block scan_input_tie]
    [$tie findITerm L] connect $tie_net
  }
  $scan_input connect $tie_net
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(STAGE_VERILOG)
