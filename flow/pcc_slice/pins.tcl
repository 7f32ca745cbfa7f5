# All pins on the north edge on M5: ring and test at the west end, points west of the
# middle, the core clock, reset and in_valid at the middle, labels east of it, ring out
# and scan out at the east end. in_valid stands beside the clock because it reaches the
# root clock gate in its own cycle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set middle [expr {($die_x0 + $die_x1) / 2}]
set pitch 0.192
set end_margin 2.0

proc port_names {block pattern} {
  set names {}
  foreach term [$block getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  lsort -dictionary $names
}

proc group {block patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[port_names $block $pattern]
  }
  return $names
}

proc put_pins {names x y pitch} {
  set track_x0 0.012
  set track_pitch 0.048
  foreach name $names {
    set track [expr {$track_x0 + round(($x - $track_x0) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $track $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

set west [group $block {ring_clk ring_rst_n ring_in_valid ring_in_frame* scan_en test_mode scan_in*}]
set points [group $block {in_ready in_last in_keep* in_point*}]
set middle_pins [group $block {in_valid rst_n clk}]
set labels [group $block {out_valid out_ready out_last out_keep* out_label*}]
set east [group $block {ring_out_valid ring_out_frame* scan_out*}]

put_pins $west [expr {$die_x0 + $end_margin}] $die_y1 $pitch
put_pins $points [expr {$middle - 2.0 - [llength $points] * $pitch}] $die_y1 $pitch
put_pins $middle_pins [expr {$middle - $pitch / 2}] $die_y1 $pitch
put_pins $labels [expr {$middle + 2.0}] $die_y1 $pitch
put_pins $east [expr {$die_x1 - $end_margin - [llength $east] * $pitch}] $die_y1 $pitch

set placed [expr {[llength $west] + [llength $points] + [llength $middle_pins] + [llength $labels] + [llength $east]}]
if {$placed != [llength [$block getBTerms]]} {
  error "pins: $placed placed of [llength [$block getBTerms]] ports"
}
