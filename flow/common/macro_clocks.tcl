# Memories come off the clock before the tree is built and go back onto the register tree
# after it. The builder otherwise gives them a shallower branch of their own, which
# clocked them about 80 ps before the registers.
set block [ord::get_db_block]
set ::macro_clock_partners {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # the nearest register on the same clock net stands in for the memory
    set partner ""
    set best 0
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} [[$flop getMaster] getName]]} continue
      lassign [$flop getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$partner eq "" || $distance < $best} {
        set partner $flop
        set best $distance
      }
    }
    if {$partner eq ""} continue
    lappend ::macro_clock_partners [list [$inst getName] [[$iterm getMTerm] getName] [$partner getName]]
    $iterm disconnect
  }
}
puts "macro clocks: [llength $::macro_clock_partners] memory clock pins off the tree"
