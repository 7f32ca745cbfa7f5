# Ingress on the west edge and egress on the east edge, both at the spine's height on
# M4; ring, scan, clocks and resets on the south edge on M5.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set spine_middle [expr {($die_y0 + $die_y1) / 2}]

proc group {block patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach term [$block getBTerms] {
      if {[string match $pattern [$term getName]]} {
        lappend found [$term getName]
      }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

proc put_column {names x y pitch} {
  foreach name $names {
    set track [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M4 -location [list $x $track] -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

proc put_row {names x y pitch} {
  foreach name $names {
    set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $track $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

set ingress [group $block {s_axis_tvalid s_axis_tready s_axis_dest_ready* s_axis_tlast s_axis_tdest* s_axis_tkeep* s_axis_tdata*}]
set egress [group $block {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tdest* m_axis_tkeep* m_axis_tdata*}]
set pitch 0.096
put_column $ingress $die_x0 [expr {$spine_middle - [llength $ingress] * $pitch / 2}] $pitch
put_column $egress $die_x1 [expr {$spine_middle - [llength $egress] * $pitch / 2}] $pitch

# south edge: clock in the middle channel, the ring west of it, scan east of it
set middle [expr {($die_x0 + $die_x1) / 2}]
set clocks [group $block {clk rst_n ring_clk ring_rst_n}]
set ring [group $block {ring_in_valid ring_in_frame* ring_out_valid ring_out_frame*}]
set test [group $block {scan_en test_mode scan_in* scan_out*}]
set row_pitch 0.192
put_row $clocks [expr {$middle - 2 * $row_pitch}] $die_y0 $row_pitch
put_row $ring [expr {$middle - 20.0 - [llength $ring] * $row_pitch}] $die_y0 $row_pitch
put_row $test [expr {$middle + 20.0}] $die_y0 $row_pitch

set placed [expr {[llength $ingress] + [llength $egress] + [llength $clocks] + [llength $ring] + [llength $test]}]
if {$placed != [llength [$block getBTerms]]} {
  error "pins: $placed placed of [llength [$block getBTerms]] ports"
}
