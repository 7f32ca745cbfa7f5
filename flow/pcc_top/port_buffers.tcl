# Port buffering passes over some inputs of the top (s_axis_tvalid on the grid of
# 3b2e3b9), so every data input without a lone buffer gets one here, next to its pin.
# The buffers are kept from repair, whose unbuffer step would take them out again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set skipped {clk ring_clk scan_en}
set added 0

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in $skipped} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx3_ASAP7_75t_SL \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name port_buffer_$added -net_name port_buffer_net_$added]
  set_dont_touch $buffer
  puts "port buffer on $name: [get_full_name $buffer], [llength $loads] loads"
  incr added
}
puts "port buffers added: $added"
