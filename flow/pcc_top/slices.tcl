set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set channel $::env(SLICE_CHANNEL)
set spine $::env(SPINE_HEIGHT)

# slices by name
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pcc_slice" && [regexp {u_slice(\d+)$} [$inst getName] -> number]} {
    dict set slices $number $inst
  }
}
if {[dict size $slices] != 8} {
  error "slices: found [dict size $slices] of 8"
}
set master [[dict get $slices 0] getMaster]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]

# Column c holds slice c in the south row (R0) and slice c + 4 in the north row, mirrored
# in y (MX), so that both rows turn their pin edge to the spine.
set spine_y0 [expr {$core_y0 + $channel + $slice_height}]
set spine_y1 [expr {$spine_y0 + $spine}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$core_x0 + $channel + $column * ($slice_width + $channel)}]
  set x [expr {round($x / 0.054) * 0.054}]
  set south [dict get $slices $column]
  set north [dict get $slices [expr {$column + 4}]]
  place_macro -macro_name [$south getName] -location [list $x [expr {$core_y0 + $channel}]] -orientation R0 -exact
  place_macro -macro_name [$north getName] -location [list $x $spine_y1] -orientation MX -exact
  $south setPlacementStatus FIRM
  $north setPlacementStatus FIRM
}
puts [format "spine from y %.2f to %.2f" $spine_y0 $spine_y1]

# keep-outs
# The channels round the slices are at most 12 um wide, too narrow for tapped rows, so
# they carry wires only and the top's cells stand in the spine.
set rows_y [list $core_y0 [expr {$core_y0 + $channel + $slice_height}] $spine_y1 $core_y1]
create_blockage -region [list $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $channel}]]
create_blockage -region [list $core_x0 [expr {$core_y1 - $channel}] $core_x1 $core_y1]
for {set column 0} {$column <= 4} {incr column} {
  set x [expr {$core_x0 + $column * ($slice_width + $channel)}]
  create_blockage -region [list $x [expr {$core_y0 + $channel}] [expr {$x + $channel}] $spine_y0]
  create_blockage -region [list $x $spine_y1 [expr {$x + $channel}] [expr {$core_y1 - $channel}]]
}
