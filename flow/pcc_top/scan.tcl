source $::env(FLOW_REPO)/flow/common/scan_stitch.tcl

# scan enable tree
# Left to repair, the enable reached some flops through 35 buffers. It is built here by
# location instead: groups of at most 40 loads in tiles of 20 um, then groups of at most
# four in tiles that double a level, up to a root buffer at the port. Wider upper levels
# left 2.3 ns of slew on wires across the die. The tree is kept as built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm scan_en]
set port_net [$port getNet]
set port_box [$port getBBox]
set fanout 40

set loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set sinks [llength $loads]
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

set tile [expr {20 * $dbu}]
set level 0
set tree {}
while {[llength $loads] > ($level == 0 ? $fanout : 4)} {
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
  incr level
}

set root [enable_buffer scan_enable_root BUFx12f_ASAP7_75t_R [$port_box xCenter] [expr {[$port_box yMax] + 5 * $dbu}]]
[$root findITerm A] connect $port_net
foreach iterm $loads {
  $iterm connect [[$root findITerm Y] getNet]
}
lappend tree scan_enable_root
puts "scan enable tree: $sinks loads under [llength $tree] buffers in [expr {$level + 1}] levels"

set_dont_touch [get_cells $tree]
set_dont_touch [get_nets [lmap name $tree {string cat $name _out}]]
