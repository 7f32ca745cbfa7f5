# SCAN_CHAINS pairs each chain number with its clock port. Chain n runs from scan_in[n] to
# scan_out[n], and the scan flops of one clock are shared out evenly among its chains.
set block [ord::get_db_block]

# first global placement
# The stock flow skips this placement when every pin is placed, and the chains need one.
set movable 0
foreach inst [$block getInsts] {
  if {![$inst isFixed] && [$inst isPlaced]} {
    incr movable
  }
}
if {$movable == 0} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# scan flops by clock
set synchronizer_pattern {(^|[./])(u_sync[^./]*|u_[^./]*_sync[^./]*)[./]}
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  if {[regexp $synchronizer_pattern [$inst getName]]} {
    error "scan stitch: synchronizer stage [$inst getName] is a scan flop"
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan stitch: no clock port found for [$inst getName]"
  }
  dict lappend flops $clock $inst
}

set chains_of {}
foreach {chain clock} $::env(SCAN_CHAINS) {
  dict lappend chains_of $clock $chain
}
foreach clock [dict keys $flops] {
  if {![dict exists $chains_of $clock]} {
    error "scan stitch: [llength [dict get $flops $clock]] scan flops on $clock, which has no chain"
  }
}

# serpentine order
# Bands of eight rows are walked from the north edge down, west to east and back, so
# that each flop's successor lies close by.
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set die_top [[$block getDieArea] yMax]
proc serpentine_key {inst band top} {
  lassign [$inst getLocation] x y
  set row [expr {($top - $y) / $band}]
  list $row [expr {$row % 2 ? -$x : $x}]
}

set scan_enable [$block findNet scan_en]
set report {}
dict for {clock chains} $chains_of {
  set keyed {}
  foreach inst [dict get $flops $clock] {
    lappend keyed [list {*}[serpentine_key $inst $band $die_top] $inst]
  }
  set ordered {}
  foreach item [lsort -command {apply {{a b} {
    set row [expr {[lindex $a 0] - [lindex $b 0]}]
    expr {$row != 0 ? $row : [lindex $a 1] - [lindex $b 1]}
  }}} $keyed] {
    lappend ordered [lindex $item 2]
  }

  # even shares, the first chains taking one more where the count does not divide
  set count [llength $ordered]
  set share [expr {$count / [llength $chains]}]
  set extra [expr {$count % [llength $chains]}]
  set start 0
  set index 0
  foreach chain [lsort -integer $chains] {
    set length [expr {$share + ($index < $extra ? 1 : 0)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    incr index

    # scan_in to the first flop
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "scan stitch: chain $chain has no scan_in or scan_out port"
    }
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$in_port getName]]
      $in_port connect $net
    }

    # each flop's inverted output to the next flop's scan input
    set inversions 0
    foreach inst $members {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        error "scan stitch: [$inst getName] has its scan input connected already"
      }
      $scan_input connect $net
      if {$scan_enable ne "NULL" && [[$inst findITerm SE] getNet] ne $scan_enable} {
        error "scan stitch: [$inst getName] is not on scan_en"
      }
      set output [$inst findITerm QN]
      if {$output ne "NULL"} {
        incr inversions
      } else {
        set output [$inst findITerm Q]
      }
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
    }

    # the last flop takes over scan_out from the tie that drove it
    set tied [$out_port getNet]
    if {$tied ne "NULL"} {
      $out_port disconnect
      if {[llength [$tied getITerms]] == 0} {
        odb::dbNet_destroy $tied
      } else {
        $tied rename "scan_out_tie_$chain"
      }
    }
    $net rename [$out_port getName]
    $out_port connect $net

    lappend report [list $chain [$in_port getName] [$out_port getName] $clock $length $inversions \
      [lmap inst $members { string map {\\ {}} [$inst getName] }]]
    puts [format "scan stitch: chain %d on %s, %d flops, %d inversions" $chain $clock $length $inversions]
  }
}

# tie cells left without a load
foreach inst [$block getInsts] {
  if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} continue
  set loads 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads > 0} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $term disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}

# chain report for the shift simulation
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set lines {}
foreach entry [lsort -integer -index 0 $report] {
  lassign $entry chain in_name out_name clock length inversions members
  set names [join [lmap name $members { json_string $name }] ",\n      "]
  lappend lines [format "  {\n    \"chain\": %d,\n    \"in\": %s,\n    \"out\": %s,\n    \"clock\": %s,\n    \"length\": %d,\n    \"inversions\": %d,\n    \"flops\": \[\n      %s\n    \]\n  }" \
    $chain [json_string $in_name] [json_string $out_name] [json_string $clock] $length $inversions $names]
}
file mkdir [file dirname $::env(SCAN_REPORT)]
set out [open $::env(SCAN_REPORT) w]
puts $out "\[\n[join $lines ",\n"]\n\]"
close $out
