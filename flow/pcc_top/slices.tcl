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

proc snap {value grid origin} {
  expr {$origin + round(($value - $origin) / $grid) * $grid}
}

# Column c holds slice c in the south row (R0) and slice c + 4 in the north row, mirrored
# in y (MX), so that both rows turn their pin edge to the spine.
set south_y [snap [expr {$core_y0 + $channel}] 0.27 $core_y0]
set spine_y0 [expr {$south_y + $slice_height}]
set spine_y1 [snap [expr {$spine_y0 + $spine}] 0.27 $core_y0]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$core_x0 + $channel + $column * ($slice_width + $channel)}]
  # 0.432 um is the least step on both the site grid and the M5 pitch, which keeps the
  # slice's pins on the top's tracks
  set x [snap $x 0.432 0.0]
  set south [dict get $slices $column]
  set north [dict get $slices [expr {$column + 4}]]
  place_macro -macro_name [$south getName] -location [list $x $south_y] -orientation R0 -exact
  place_macro -macro_name [$north getName] -location [list $x $spine_y1] -orientation MX -exact
  $south setPlacementStatus FIRM
  $north setPlacementStatus FIRM
}
puts [format "spine from y %.2f to %.2f" $spine_y0 $spine_y1]

# keep-outs
# The channels between the slices of a row are 12 um wide, too narrow for tapped rows, so
# they carry wires only. The top's cells stand in the spine and in the strips along the
# north and south edges, whose rows run the whole width.
foreach {row_y0 row_y1 first} [list $south_y $spine_y0 0 $spine_y1 [expr {$spine_y1 + $slice_height}] 4] {
  set edges [list $core_x0]
  for {set column 0} {$column < 4} {incr column} {
    set box [[dict get $slices [expr {$first + $column}]] getBBox]
    lappend edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  }
  lappend edges $core_x1
  foreach {x0 x1} $edges {
    if {$x1 > $x0} {
      create_blockage -region [list $x0 $row_y0 $x1 $row_y1]
    }
  }
}
