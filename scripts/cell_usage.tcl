# Instances of a saved layout by master, with the core and die areas.
set layout $::env(USAGE_LAYOUT)
if {[file extension $layout] eq ".def"} {
  foreach lef $::env(USAGE_LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set area_scale [expr {1.0 / ($micron * $micron)}]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists count($name)]} {
    set count($name) 0
    set kind($name) [$master getType]
    set area($name) [expr {[$master getWidth] * [$master getHeight] * $area_scale}]
  }
  incr count($name)
}

set out [open $::env(USAGE_OUT) w]
puts $out "design\t[$block getName]"
set core [$block getCoreArea]
puts $out "core\t[expr {[$core dx] * [$core dy] * $area_scale}]\t[expr {[$core dx] / double($micron)}]\t[expr {[$core dy] / double($micron)}]"
set die [$block getDieArea]
puts $out "die\t[expr {[$die dx] * [$die dy] * $area_scale}]\t[expr {[$die dx] / double($micron)}]\t[expr {[$die dy] / double($micron)}]"
foreach name [lsort [array names count]] {
  puts $out "master\t$name\t$kind($name)\t$count($name)\t$area($name)"
}
close $out
