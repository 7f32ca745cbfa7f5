# usage: tclsh scripts/reset_budget.tcl SLICE_SDC TOP_SDC
# The raw resets must reach every slice synchronizer within one clk period of the top's
# port: the top's bound up to the slice pins plus the slice's own bound from its pins.
# Each SDC is read with its timing commands recorded and every other command ignored.

proc unknown {args} { return "" }
proc get_ports {patterns} { return [lmap p $patterns { list port $p }] }
proc get_pins {patterns} { return [lmap p $patterns { list pin $p }] }

proc create_clock {args} {
  set name [lindex $args [expr {[lsearch $args -name] + 1}]]
  set ::period($name) [lindex $args [expr {[lsearch $args -period] + 1}]]
}

proc set_max_delay {value args} {
  set from {}
  set to {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    switch -- [lindex $args $i] {
      -from { set from [lindex $args [incr i]] }
      -to { set to [lindex $args [incr i]] }
    }
  }
  lappend ::bounds [list $value $from $to]
}

rename source tcl_source
proc source {file} {
  # the sign-off procs there only place clock arrivals
  if {[string match /opt/* $file]} { return }
  uplevel #0 [list tcl_source $file]
}

proc read_sdc {file} {
  set ::bounds {}
  array unset ::period
  uplevel #0 [list source $file]
  return $::bounds
}

# least bound from a raw reset port to the given pins (empty: to anywhere)
proc reset_bound {bounds reset to_pattern} {
  set found {}
  foreach bound $bounds {
    lassign $bound value from to
    if {[list port $reset] ni $from} continue
    if {$to_pattern eq ""} {
      if {$to ne ""} continue
    } elseif {[lsearch -exact $to [list pin $to_pattern]] < 0} {
      continue
    }
    if {$found eq "" || $value < $found} { set found $value }
  }
  return $found
}

lassign $argv slice_sdc top_sdc
if {$slice_sdc eq "" || $top_sdc eq ""} {
  puts "usage: tclsh scripts/reset_budget.tcl SLICE_SDC TOP_SDC"
  exit 2
}

set slice_bounds [read_sdc $slice_sdc]
set top_bounds [read_sdc $top_sdc]
if {![info exists period(clk)]} {
  puts "FAIL no clk period in $top_sdc"
  exit 1
}

set status 0
foreach reset {rst_n ring_rst_n} {
  set inside [reset_bound $slice_bounds $reset ""]
  set outside [reset_bound $top_bounds $reset "u_slice*/$reset"]
  if {$inside eq "" || $outside eq ""} {
    puts "FAIL $reset: no bound found (slice '$inside', top to slice pins '$outside')"
    set status 1
    continue
  }
  set total [expr {$outside + $inside}]
  set verdict [expr {$total <= $period(clk) ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set status 1 }
  puts [format "%s %s: top to slice pins %.1f ps, slice from its pins %.1f ps, total %.1f ps against %s ps" \
          $verdict $reset $outside $inside $total $period(clk)]
}
exit $status
