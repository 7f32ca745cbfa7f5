set_thread_count $::env(ECO_THREADS)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(ECO_DONT_USE)

source $::env(FLOW_REPO)/flow/common/eco_steps.tcl

# routing settings of the base flow
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_SIGNAL_LAYERS) 0.25

extracted_slack "routed"

# memory clock buffers
# Each memory hangs on the register tree through a buffer of its own. Its size sets when
# the memory is clocked against the registers that it reads into and that write it, so
# every buffer takes the size with the best of the memory's worst read, write and hold
# slacks.
proc memory_slack {memory clock_pins} {
  set worst 1e9
  set clock_pin $clock_pins
  set input_pins [get_pins $memory/*_in*]
  foreach {direction pins delay corner} [list -from $clock_pin max slow -to $input_pins max slow \
      -from $clock_pin min fast -to $input_pins min fast] {
    foreach path [find_timing_paths $direction $pins -path_delay $delay -corner $corner] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

set memory_buffer_sizes {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f}
remove_fillers
set start_cells [cell_state]
set start_pins [net_pins]
global_route -start_incremental
foreach buffer [get_cells clkbuf_macro_*] {
  set buffer_name [get_full_name $buffer]
  set clock_pins [get_pins -of_objects [get_nets -of_objects [get_pins $buffer_name/Y]] -filter "direction == input"]
  set memory [get_full_name [lindex [get_cells -of_objects $clock_pins] 0]]
  set start_size [get_property $buffer ref_name]
  set best_size $start_size
  set best_slack [memory_slack $memory $clock_pins]
  set start_slack $best_slack
  regsub {^BUFx[0-9]+f?} $start_size {} threshold
  foreach size $memory_buffer_sizes {
    set size $size$threshold
    replace_cell $buffer $size
    set slack [memory_slack $memory $clock_pins]
    if {$slack > $best_slack} {
      set best_size $size
      set best_slack $slack
    }
  }
  replace_cell $buffer $best_size
  puts [format "memory clock %s %s: %s %.1f ps, %s %.1f ps" $buffer_name $memory $start_size $start_slack $best_size $best_slack]
}

# repair at both corners
# Setup is repaired to a margin of 10 ps against the extraction, hold only where it
# fails, because a hold margin pads endpoints that setup repair never touched. Only new
# and resized cells may move.
repair_design
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin -0.1 -verbose
set repaired [changed_nets $start_cells $start_pins]
puts "repair changed [llength $repaired] nets"
if {[llength $repaired] > 0} {
  legalize $start_cells
  reroute [changed_nets $start_cells $start_pins]
  extracted_slack "routed after repair"
} else {
  global_route -end_incremental
}

# counts against the routed database
set final_cells [cell_state]
set added 0
set resized 0
set moved 0
dict for {name state} $final_cells {
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  set before [dict get $start_cells $name]
  if {[lindex $before 0] ne [lindex $state 0]} {
    incr resized
  }
  if {[lrange $before 1 end] ne [lrange $state 1 end]} {
    incr moved
  }
}
set removed [expr {[dict size $start_cells] + $added - [dict size $final_cells]}]
puts [format "timing eco: %d added, %d removed, %d resized, %d moved of %d cells" \
  $added $removed $resized $moved [dict size $start_cells]]

# fill and supplies
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_RESULT_ODB)
