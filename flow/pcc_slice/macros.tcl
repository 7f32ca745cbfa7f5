set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc macro_instance {block name} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}(\[./\]|$)" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro instance matches $name"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap {value grid origin {direction ceil}} {
  set steps [expr {($value - $origin) / $grid}]
  if {$direction eq "ceil"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  expr {$origin + $steps * $grid}
}

# A vertical track that crosses a pin invites a via right at the pin, which on the register
# files' dense edge (a pin every 0.144 um between supply bars) breaks the M4 spacing. The
# pin edge is therefore kept off the M3 and M5 tracks.
proc track_through {layer_name x0 x1} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set xs [$grid getGridX]
  set origin [lindex $xs 0]
  set pitch [expr {[lindex $xs 1] - $origin}]
  set next [expr {$origin + int(ceil(($x0 - $origin) / double($pitch))) * $pitch}]
  expr {$next <= $x1}
}

proc pin_edge_clear {inst x orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  set width [$master getWidth]
  set x [expr {round($x * $dbu)}]
  set pin 24
  if {$orientation eq "MY"} {
    set x0 [expr {$x + $width - $pin}]
  } else {
    set x0 $x
  }
  set x1 [expr {$x0 + $pin}]
  expr {![track_through M3 $x0 $x1] && ![track_through M5 $x0 $x1]}
}

# Macros sit on the site grid across and on the M4 pitch upward, which place_macro then
# fits to the tracks, so that every pin on the left edge can be reached.
proc put_macro {inst x y orientation {direction ceil}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x [snap $x 0.054 [expr {[$core xMin] / double($dbu)}] $direction]
  set step [expr {$direction eq "ceil" ? 0.054 : -0.054}]
  for {set tries 0} {$tries < 40 && ![pin_edge_clear $inst $x $orientation]} {incr tries} {
    set x [expr {$x + $step}]
  }
  set y [snap $y 0.048 0.0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

# banks by name
set key_a [list [macro_instance $block u_mem_key_a0] [macro_instance $block u_mem_key_a1]]
set key_b [list [macro_instance $block u_mem_key_b0] [macro_instance $block u_mem_key_b1]]
set hist [list [macro_instance $block u_mem_hist0] [macro_instance $block u_mem_hist1]]
set south_pairs [list \
  [list [macro_instance $block u_mem_run0] [macro_instance $block u_mem_run1]] \
  [list [macro_instance $block u_mem_coord0] [macro_instance $block u_mem_coord1]] \
  [list [macro_instance $block u_mem_parent0] [macro_instance $block u_mem_parent1]]]

# Every macro has its pins on its left edge. A bank that is mirrored (MY) faces east.
# Side A stands in the west column facing east, side B in the east column facing west,
# each with its key banks from the south edge up and its histogram file at the north end.
# Banks of a column stand 0.48 um apart: where two abutted, the router broke the M4
# spacing at the shared corner beside their pins.
set column_width [lindex [macro_size [lindex $key_a 0]] 0]
set stack_gap 0.48
set y $core_y0
foreach inst [concat $key_a [lindex $hist 0]] {
  set y [expr {[lindex [put_macro $inst $core_x0 $y MY] 1] + $stack_gap}]
}
set y $core_y0
foreach inst [concat $key_b [lindex $hist 1]] {
  set width [lindex [macro_size $inst] 0]
  set y [expr {[lindex [put_macro $inst [expr {$core_x1 - $width}] $y R0 floor] 1] + $stack_gap}]
}
set column_top $y

# channel widths
# Five channels share the width left between the columns: one beside each column for the
# key banks' pins and one inside each south pair. The coordinate pair has 139 pins a
# bank against 75 to 79 for the others, so its channel is half as wide again.
set band_width 0.0
foreach pair $south_pairs {
  foreach inst $pair {
    set band_width [expr {$band_width + [lindex [macro_size $inst] 0]}]
  }
}
set free [expr {$core_x1 - $core_x0 - 2 * $column_width - $band_width}]
set weights [list 1.0]
foreach pair $south_pairs {
  set pins [llength [[[lindex $pair 0] getMaster] getMTerms]]
  lappend weights [expr {$pins > 100 ? 1.5 : 1.0}]
}
lappend weights 1.0
set weight_sum [tcl::mathop::+ {*}$weights]
set channels [lmap weight $weights { expr {$free * $weight / $weight_sum} }]

# south band: face-to-face pairs, west to east run, coordinate, parent
set x [expr {$core_x0 + $column_width + [lindex $channels 0]}]
set index 1
set channel_boxes {}
set band_top [expr {$core_y0 + [lindex [macro_size [lindex $south_pairs 0 0]] 1]}]
lappend channel_boxes [list [expr {$core_x0 + $column_width}] $core_y0 $x $band_top]
foreach pair $south_pairs {
  lassign $pair west east
  lassign [macro_size $west] west_width height
  set channel_x0 [lindex [put_macro $west $x $core_y0 MY] 0]
  set x [expr {$channel_x0 + [lindex $channels $index]}]
  lappend channel_boxes [list $channel_x0 $core_y0 $x [expr {$core_y0 + $height}]]
  set x [lindex [put_macro $east $x $core_y0 R0] 0]
  incr index
}
lappend channel_boxes [list $x $core_y0 [expr {$core_x1 - $column_width}] $band_top]

# keep-outs
# Rows narrower than 14 um beside a macro get no tap, so such channels carry wires only.
foreach box $channel_boxes {
  lassign $box x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  puts [format "channel %.2f um wide at x %.2f" $width $x0]
  if {$width < 14.0} {
    create_blockage -region [list $x0 $y0 $x1 $y1]
  }
}
