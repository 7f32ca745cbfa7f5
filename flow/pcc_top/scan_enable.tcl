# scan enable tree
# Left to repair, the enable reached some flops through 35 buffers. It is built here by
# location instead, once the loads have their places: groups of at most 40 loads in
# tiles of 20 um, then groups of at most four in tiles of 40 and 80 um, and above them a
# line of repeaters along each band of rows that holds loads, fed from a root at the
# port. Single buffers that drove the spine from afar left up to 2.3 ns of slew, and a
# tree built before global placement lost its leaves' loads to it (418 ps at a leaf).
# The tree is kept as built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm scan_en]
set port_net [$port getNet]
$port_net setDoNotTouch 0
set port_box [$port getBBox]
set fanout 40
set repeater_step [expr {80 * $dbu}]

set loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set sinks [llength $loads]
set sink_terms $loads
foreach iterm $loads {
  $iterm disconnect
}

proc enable_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $net
  return $inst
}

# leaves and the levels above them
set tile [expr {20 * $dbu}]
set tree {}
for {set level 0} {$level < 3} {incr level} {
  set width [expr {$level == 0 ? $fanout : 4}]
  set tiles {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] [list $x $y $iterm]
  }
  set master [expr {$level == 0 ? "BUFx6f_ASAP7_75t_R" : "BUFx12f_ASAP7_75t_R"}]
  set next {}
  set count 0
  foreach members [dict values $tiles] {
    set members [lsort -integer -index 0 $members]
    for {set first 0} {$first < [llength $members]} {incr first $width} {
      set group [lrange $members $first [expr {$first + $width - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / double([llength $group])}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / double([llength $group])}]
      set inst [enable_buffer scan_enable_${level}_$count $master $x $y]
      foreach member $group {
        [lindex $member 2] connect [[$inst findITerm Y] getNet]
      }
      lappend next [$inst findITerm A]
      lappend tree [$inst getName]
      incr count
    }
  }
  puts "scan enable tree: level $level, $count buffers"
  set loads $next
  set tile [expr {$tile * 2}]
}

# bands of rows between the slice rows: the south strip, the spine and the north strip
set core [$block getCoreArea]
set slice_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pcc_slice"} {
    set box [$inst getBBox]
    dict set slice_rows [$box yMin] [$box yMax]
  }
}
set band_edges [list [$core yMin]]
foreach row_y0 [lsort -integer [dict keys $slice_rows]] {
  lappend band_edges $row_y0 [dict get $slice_rows $row_y0]
}
lappend band_edges [$core yMax]
set bands {}
foreach {y0 y1} $band_edges {
  if {$y1 > $y0} {
    lappend bands [list $y0 $y1]
  }
}

# Repeaters stand on free sites of a row, fixed, so that the placer keeps them where
# they were put. Taps and earlier repeaters are the only fixed cells in the bands.
set ::scan_enable_fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::scan_enable_fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc repeater {name x y} {
  upvar #0 scan_enable_fixed fixed_boxes
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  set width [$master getWidth]
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x - $width || [$box xMax] < $x + $width} continue
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set row_y [$box yMin]
  set row_top [$box yMax]
  set origin [expr {[$box xMin] + round(($x - [$box xMin]) / double($site)) * $site}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set x0 [expr {$origin + $step * $site}]
    set x1 [expr {$x0 + $width}]
    set free [expr {$x0 >= [$box xMin] && $x1 <= [$box xMax]}]
    foreach fixed $fixed_boxes {
      lassign $fixed fx0 fy0 fx1 fy1
      if {$fx1 > $x0 && $fx0 < $x1 && $fy1 > $row_y && $fy0 < $row_top} {
        set free 0
        break
      }
    }
    if {$free} break
  }
  set inst [enable_buffer $name [$master getName] $x0 $row_y]
  $inst setOrient [$row getOrient]
  $inst setLocation $x0 $row_y
  $inst setPlacementStatus FIRM
  lappend fixed_boxes [list $x0 $row_y $x1 $row_top]
  return $inst
}

# root beside the port
set port_x [$port_box xCenter]
set root [repeater scan_enable_root $port_x [$port_box yMax]]
[$root findITerm A] connect $port_net
lappend tree scan_enable_root

# One line of repeaters a band, in steps of 80 um along x. The root feeds the first
# line at the port's x, and each line feeds the next across a row of slices. Such a
# crossing runs between repeaters on the facing edges of the two bands, since it is
# the longest wire of the tree. A group goes to the nearest band, because the slices'
# pins lie on the band edges.
set band_loads {}
foreach iterm $loads {
  lassign [$iterm getAvgXY] found x y
  set nearest 0
  set distance ""
  for {set index 0} {$index < [llength $bands]} {incr index} {
    lassign [lindex $bands $index] y0 y1
    set away [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$distance eq "" || $away < $distance} {
      set nearest $index
      set distance $away
    }
  }
  dict lappend band_loads $nearest [list $x $iterm]
}

set lines 0
set feed [[$root findITerm Y] getNet]
set feed_top [lindex $bands 0 1]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
for {set index 0} {$index < [llength $bands]} {incr index} {
  if {![dict exists $band_loads $index]} continue
  lassign [lindex $bands $index] y0 y1
  set members {}
  foreach item [dict get $band_loads $index] {
    lassign $item x iterm
    dict lappend members [expr {int(floor(($x - [$core xMin]) / double($repeater_step)))}] $iterm
  }
  set segments [lsort -integer [dict keys $members]]
  set first [lindex $segments 0]
  set last [lindex $segments end]
  set feed_segment [expr {int(floor(($port_x - [$core xMin]) / double($repeater_step)))}]
  set feed_segment [expr {min(max($feed_segment, $first), $last)}]
  set middle_y [expr {($y0 + $y1) / 2}]
  set line {}
  for {set segment $first} {$segment <= $last} {incr segment} {
    set x [expr {min([$core xMin] + ($segment + 0.5) * $repeater_step, [$core xMax] - 5 * $dbu)}]
    set inst [repeater scan_enable_line${lines}_$segment $x $middle_y]
    dict set line $segment $inst
    lappend tree [$inst getName]
    if {[dict exists $members $segment]} {
      foreach iterm [dict get $members $segment] {
        $iterm connect [[$inst findITerm Y] getNet]
      }
    }
  }
  if {$y0 >= $feed_top} {
    set x [expr {[$core xMin] + ($feed_segment + 0.5) * $repeater_step}]
    set launch [repeater scan_enable_launch$lines $x [expr {$feed_top - $row_height}]]
    set landing [repeater scan_enable_landing$lines $x $y0]
    [$launch findITerm A] connect $feed
    [$landing findITerm A] connect [[$launch findITerm Y] getNet]
    set feed [[$landing findITerm Y] getNet]
    lappend tree [$launch getName] [$landing getName]
  }
  [[dict get $line $feed_segment] findITerm A] connect $feed
  for {set segment [expr {$feed_segment - 1}]} {$segment >= $first} {incr segment -1} {
    [[dict get $line $segment] findITerm A] connect [[[dict get $line [expr {$segment + 1}]] findITerm Y] getNet]
  }
  for {set segment [expr {$feed_segment + 1}]} {$segment <= $last} {incr segment} {
    [[dict get $line $segment] findITerm A] connect [[[dict get $line [expr {$segment - 1}]] findITerm Y] getNet]
  }
  puts [format "scan enable tree: line %d at y %.2f, repeaters from x %.1f to %.1f, fed at x %.1f" $lines \
    [expr {$middle_y / double($dbu)}] [expr {([$core xMin] + ($first + 0.5) * $repeater_step) / double($dbu)}] \
    [expr {([$core xMin] + ($last + 0.5) * $repeater_step) / double($dbu)}] \
    [expr {([$core xMin] + ($feed_segment + 0.5) * $repeater_step) / double($dbu)}]]
  set feed [[[dict get $line $feed_segment] findITerm Y] getNet]
  set feed_top $y1
  incr lines
}
set open [llength [lmap iterm $sink_terms {if {[$iterm getNet] eq "NULL"} {set iterm} else continue}]]
if {$open} {
  error "scan enable tree: $open of $sinks loads left open"
}
puts "scan enable tree: $sinks loads under [llength $tree] buffers"

set_dont_touch [get_cells $tree]
set_dont_touch [get_nets [lmap name $tree {string cat $name _out}]]
$port_net setDoNotTouch 1
