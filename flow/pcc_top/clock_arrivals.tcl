# insertion inside a slice, from the clock tree paths of its timing view
proc view_table {text start timing_type} {
  set at [string first "timing_type : $timing_type;" $text $start]
  regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
  regexp $pattern $text -> index
  return [list [split $index ,] [split $values ,]]
}

proc interpolate {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc slice_insertion {view clock slew} {
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first "pin(\"$clock\")" $text]
  set early [interpolate [view_table $text $start min_clock_tree_path] $slew]
  set late [interpolate [view_table $text $start max_clock_tree_path] $slew]
  return [expr {($early + $late) / 2}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# arrivals at the slice pins, inside the slices and at the top's registers
proc clock_arrivals {view clock} {
  set pins {}
  set inside {}
  foreach pin [get_pins u_slice*/$clock] {
    set arrival [get_property $pin arrival_max_rise]
    lappend pins $arrival
    lappend inside [expr {$arrival + [slice_insertion $view $clock [get_property $pin slew_max_rise]]}]
  }
  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    if {[string match u_slice* [get_full_name $pin]]} continue
    lappend registers [get_property $pin arrival_max_rise]
  }
  return [list $pins $inside $registers]
}
