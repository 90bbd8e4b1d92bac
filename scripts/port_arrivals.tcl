# Port-register clock arrivals at SS against the registers' mean, wires estimated from the placement.
source $::env(FLOW_DIR)/post_place.tcl
source $::env(FLOW_DIR)/port_registers.tcl
read_db $::env(DB)
read_signoff_corners
set ::clock_tree_built 1
load_sdc $::env(FUNC_SDC)
set_wire_parasitics_routed_clock
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set mean [mean_clock_arrival clk ss]

set low inf
set high -inf
foreach name [port_registers $block] {
  set pin [get_pins -quiet [string map {\\ {}} $name]/CLK]
  if {![llength $pin]} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set low [expr {min($low, $arrival)}]
  set high [expr {max($high, $arrival)}]
}
puts [format "mean %.1f ps, port registers %.1f to %.1f ps (%+.1f to %+.1f)" $mean $low $high \
  [expr {$low - $mean}] [expr {$high - $mean}]]
