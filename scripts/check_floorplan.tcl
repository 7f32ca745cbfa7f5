# Holds a placed level to its floorplan and scan targets. Reads CHECK_ODB and the flow's
# settings from the environment, prints one line a rule, and exits 1 if any fails.
set level $::env(CHECK_LEVEL)
set max_layer $::env(CHECK_MAX_LAYER)
set supply_layer $::env(CHECK_SUPPLY_LAYER)
set utilization_target 62.0
set utilization_band 6.0
set narrow_channel 14.0
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc verdict {rule ok text} {
  global failures
  if {$ok} {
    puts "PASS $rule: $text"
  } else {
    puts "FAIL $rule: $text"
    incr failures
  }
}

proc is_macro {inst} {
  expr {[[$inst getMaster] isBlock]}
}

proc is_physical {inst} {
  set type [[$inst getMaster] getType]
  expr {[string match "CORE_*" $type] && $type ne "CORE"} 
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] { if {[is_macro $inst]} { set inst } else continue }]

# utilization: cells, taps and macros over the core
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match "*FILLER*" [$master getName]] || [string match "*DECAP*" [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
if {$level eq "pcc_slice"} {
  set utilization [expr {100.0 * $cell_area / $core_area}]
  verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_band}] \
    [format "%.1f%% of a %.1f x %.1f um core (target %.0f%% +- %.0f)" $utilization [um [$core dx]] [um [$core dy]] $utilization_target $utilization_band]
} else {
  # the top's own cells over the core that the slices and their channels leave free
  set slice_area 0.0
  foreach inst $macros {
    set slice_area [expr {$slice_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
  set blocked 0.0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set blocked [expr {$blocked + [um [$box dx]] * [um [$box dy]]}]
  }
  set free [expr {$core_area - $slice_area - $blocked}]
  set utilization [expr {100.0 * ($cell_area - $slice_area) / $free}]
  verdict utilization [expr {$utilization <= 70.0}] \
    [format "%.1f%% of the %.0f um2 that the slices leave free in a %.1f x %.1f um core (at most 70%%)" $utilization $free [um [$core dx]] [um [$core dy]]]
}

# threshold flavors: SLVT on at most 32% of the cells
set flavors {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
set flavored [tcl::mathop::+ {*}[dict values $flavors]]
set slvt_share [expr {100.0 * [dict get $flavors SL] / max(1, $flavored)}]
verdict slvt_share [expr {$slvt_share <= 32.0}] [format "%.1f%% SLVT, %.1f%% LVT, %.1f%% RVT of %d cells" \
  $slvt_share [expr {100.0 * [dict get $flavors L] / max(1, $flavored)}] [expr {100.0 * [dict get $flavors R] / max(1, $flavored)}] $flavored]

# macros inside the core, on the site grid, with their pins on tracks
set site [lindex [[lindex [$block getRows] 0] getSite] 0]
set site_width [$site getWidth]
proc on_track {iterm} {
  set box [$iterm getBBox]
  foreach {mpin} [[$iterm getMTerm] getMPins] {
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$grid eq "NULL"} { return 0 }
    set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set along [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    set at [expr {[$layer getDirection] eq "HORIZONTAL" ? $middle_y : $middle_x}]
    return [expr {$at in $along}]
  }
  return 0
}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {([$box xMin] - [$core xMin]) % $site_width == 0}]
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {![on_track $iterm]} {
      incr off_track
    }
  }
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  verdict macro_place [expr {$inside && $on_grid && $off_track == 0 && $fixed}] \
    "[$inst getName] [format {(%.3f %.3f)} [um [$box xMin]] [um [$box yMin]]] inside $inside on grid $on_grid pins off track $off_track fixed $fixed"
}

# macro orientation: a memory's pin edge faces a channel of at least 5 um, never the core
# edge; a slice turns its pin edge to the spine, north in the south row and south (MX) in
# the north row
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "pcc_slice"} continue
  set box [$inst getBBox]
  set south_row [expr {[$box yMax] <= $die_middle}]
  set want [expr {$south_row ? "R0" : "MX"}]
  verdict macro_orientation [expr {[$inst getOrient] eq $want}] "[$inst getName] [$inst getOrient], wanted $want"
}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "pcc_slice"} continue
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set pins_west [expr {$orient in {R0 MX}}]
  set free [expr {$pins_west ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  set facing "the core edge"
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
    if {$pins_west && [$obox xMax] <= [$box xMin] && [$box xMin] - [$obox xMax] < $free} {
      set free [expr {[$box xMin] - [$obox xMax]}]
      set facing [$other getName]
    } elseif {!$pins_west && [$obox xMin] >= [$box xMax] && [$obox xMin] - [$box xMax] < $free} {
      set free [expr {[$obox xMin] - [$box xMax]}]
      set facing [$other getName]
    }
  }
  set least [expr {$facing eq "the core edge" ? $narrow_channel : 5.0}]
  verdict macro_orientation [expr {[um $free] >= $least}] \
    [format "%s %s, pins face %.2f um before %s (at least %.0f)" [$inst getName] $orient [um $free] $facing $least]
}

# keep-outs: no cell in a channel under 14 um between two macros
set channels {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set obox [$other getBBox]
    if {[$obox xMin] < [$box xMax]} continue
    set gap [expr {[$obox xMin] - [$box xMax]}]
    if {$gap <= 0 || [um $gap] >= $narrow_channel} continue
    set y0 [expr {max([$box yMin], [$obox yMin])}]
    set y1 [expr {min([$box yMax], [$obox yMax])}]
    if {$y1 <= $y0} continue
    lappend channels [list [$box xMax] $y0 [$obox xMin] $y1]
  }
}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set intruders 0
  foreach inst [$block getInsts] {
    if {[is_macro $inst] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
    }
  }
  verdict keep_out [expr {$intruders == 0}] \
    [format "channel %.2f um wide at (%.2f %.2f): %d cells" [um [expr {$x1 - $x0}]] [um $x0] [um $y0] $intruders]
}

# every row holds a tap
set taps {}
foreach inst [$block getInsts] {
  if {[string match "TAPCELL*" [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set bare_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach span [dict get $taps [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr bare_rows
  }
}
verdict row_taps [expr {$bare_rows == 0}] "$bare_rows of [llength [$block getRows]] rows without a tap"

# pin sides and layers
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] == [$die yMax]} { return [list north $layer] }
      if {[$box yMin] == [$die yMin]} { return [list south $layer] }
      if {[$box xMin] == [$die xMin]} { return [list west $layer] }
      if {[$box xMax] == [$die xMax]} { return [list east $layer] }
      return [list inside $layer]
    }
  }
  return [list none none]
}
if {$level eq "pcc_slice"} {
  set sides {* north}
  set pin_layers {M5}
} else {
  set sides {s_axis_* west m_axis_* east * south}
  set pin_layers {M4 M5 M6 M7}
}
set wrong {}
set signal_terms 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_terms
  lassign [pin_side $bterm] side layer
  foreach {pattern want} $sides {
    if {[string match $pattern [$bterm getName]]} break
  }
  if {$side ne $want || $layer ni $pin_layers} {
    lappend wrong "[$bterm getName] $side $layer"
  }
}
verdict pin_sides [expr {[llength $wrong] == 0}] \
  "[expr {$signal_terms - [llength $wrong]}] of $signal_terms pins on their edge and layer [lrange $wrong 0 4]"

# routing layers: no signal pin or wire above the level's top layer, supply pins on theirs
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode > 3} continue
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high
      break
    }
  }
}
verdict routing_layers [expr {$high == 0 && [$block getMaxRoutingLayer] <= 0 || $high == 0}] "$high signal nets above $max_layer"
set supply_pins 0
set supply_wrong 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      incr supply_pins
      if {[[$box getTechLayer] getName] ne $supply_layer} {
        incr supply_wrong
      }
    }
  }
}
verdict supply_pins [expr {$supply_pins > 0 && $supply_wrong == 0}] "$supply_pins supply pin shapes, $supply_wrong off $supply_layer"

# scan: every flop but the synchronizer stages is a scan flop on scan_en; clock gates too
# the port behind a net, through buffers and pairs of inverters that repair puts in
proc source_port {net} {
  set inverted 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "" : [$bterm getName]}]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(INV|CKINVDC)} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
set synchronizer_pattern {(^|[./])(u_sync[^./]*|u_[^./]*_sync[^./]*)[./]}
set plain 0
set scan 0
set enable_wrong 0
set open_inputs 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx} $name]} {
    if {![regexp $synchronizer_pattern [$inst getName]]} {
      incr plain
    }
  } elseif {[regexp {^SDFH} $name]} {
    incr scan
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      incr enable_wrong
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      incr open_inputs
    }
  } elseif {[regexp {^ICGx} $name]} {
    # a gate's test enable may also be logic of both test ports, never a tie
    set net [[$inst findITerm SE] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$net eq "NULL" || ($driver ne "NULL" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]])} {
      incr enable_wrong
    }
  }
}
verdict scan_flops [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain plain flops outside synchronizers"
verdict scan_enable [expr {$enable_wrong == 0}] "$enable_wrong scan flops or clock gates without their test enable"
verdict chains_closed [expr {$open_inputs == 0}] "$open_inputs scan inputs open"

# chains: from each scan_in through buffers and scan flops to its own scan_out
# With n chains a slice, chain n s + k passes slice s from its scan_in[k] to its
# scan_out[k]; the chains above them stay in the level's own flops.
# the scan inputs, slice pins and output ports that a net reaches through buffers and inverters
proc scan_loads {net} {
  set found {}
  set inverted 0
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets item]
    lassign $item net inverted
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> slice_chain]} {
        lappend found [list slice $inst $slice_chain $inverted]
      } elseif {[regexp {^SDF} $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp {^(BUF|HB|INV|CKINVDC)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {[regexp {^(INV|CKINVDC)} $master] ? !$inverted : $inverted}]]
        }
      }
    }
  }
  return $found
}
set slice_count 0
set slice_chains 0
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "pcc_slice"} continue
  incr slice_count
  set slice_chains [llength [lsearch -all -regexp [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}] {^scan_in\[}]]
}
set chain_flops 0
set chains_wrong {}
set lengths {}
foreach bterm [lsort -dictionary [lmap term [$block getBTerms] { $term getName }]] {
  if {![regexp {^scan_in\[(\d+)\]$} $bterm -> chain]} continue
  set net [[$block findBTerm $bterm] getNet]
  set length 0
  set inversions 0
  set end ""
  set passed {}
  set clocks {}
  while {$net ne "NULL" && $length <= 100000} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    set slices [lsearch -all -inline -index 0 $loads slice]
    if {[llength $flops] == 1 && [llength $ports] == 0 && [llength $slices] == 0} {
      lassign [lindex $flops 0] kind inst inverted
      incr length
      incr inversions [expr {$inverted + 1}]
      dict set clocks [[[$inst findITerm CLK] getNet] getName] 1
      set net [[$inst findITerm QN] getNet]
    } elseif {[llength $slices] == 1 && [llength $flops] == 0 && [llength $ports] == 0} {
      lassign [lindex $slices 0] kind inst slice_chain inverted
      if {[lsearch -exact -index 0 $passed [$inst getName]] >= 0} break
      lappend passed [list [$inst getName] $slice_chain]
      incr inversions $inverted
      set output [$inst findITerm "scan_out\[$slice_chain\]"]
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    } else {
      if {[llength $flops] == 0 && [llength $ports] == 1 && [llength $slices] == 0} {
        lassign [lindex $ports 0] kind end inverted
        incr inversions $inverted
      }
      break
    }
  }
  incr chain_flops $length
  lappend lengths "$chain:$length"
  if {$end ne "scan_out\[$chain\]"} {
    lappend chains_wrong "chain $chain ends at '$end' after $length flops"
  }
  if {[llength $passed]} {
    set want [list [list "u_slice[expr {$chain / max(1, $slice_chains)}]" [expr {$chain % max(1, $slice_chains)}]]]
    if {$chain >= $slice_count * $slice_chains || $passed ne $want} {
      lappend chains_wrong "chain $chain passes [join [lmap item $passed {format {%s chain %s} {*}$item}] {, }]"
    }
    puts "NOTE chain $chain: $length flops, through [join [lmap item $passed {format {%s chain %s} {*}$item}] {, }], $inversions inversions outside the slices, ends at $end"
  } else {
    if {$chain < $slice_count * $slice_chains} {
      lappend chains_wrong "chain $chain passes no slice"
    }
    puts "NOTE chain $chain: $length flops, $inversions inversions, ends at $end"
  }
}
verdict chains [expr {[llength $chains_wrong] == 0 && $chain_flops == $scan}] \
  "$chain_flops of $scan scan flops on chains ([join $lengths {, }]) [join $chains_wrong {; }]"

# scan enable tree of buffers and inverters: no driver on it carries more than 64 loads
set widest 0
set tree_buffers 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  set loads [expr {[llength [$net getITerms]] - ([$net getFirstOutput] ne "NULL")}]
  set widest [expr {max($widest, $loads)}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINVDC)} [[$inst getMaster] getName]]} {
      incr tree_buffers
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
verdict scan_enable_tree [expr {$widest <= 64}] "$tree_buffers buffers under scan_en, at most $widest loads on one net"

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
