# Port-register skew against the mean clock arrival, and the tree's insertion
# delay, at one corner (env CORNER: SS or FF) on the final database.
source $::env(FLOW_DIR)/post_place.tcl

set corner $::env(CORNER)
set limit_ps [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 47.0}]
read_db $build/final.odb
read_corner_libraries $corner
set ::clock_tree_built 1
load_sdc $::env(FUNC_SDC)
# A database without wires (ESTIMATE=1) takes the placement estimate instead.
if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  extract_annotate $build/port_skew_$corner.spef
}

# PORT REGISTERS
# Registers that take a compute-clock input's data with no register between,
# and registers that drive a compute-clock output (flow/port_registers.tcl),
# clock gates among them.
source $::env(FLOW_DIR)/port_registers.tcl
set block [ord::get_db_block]
# Clock gates are left out, as in the specification's mean arrival: a gate's
# clock pin is ahead of its registers by the gate and its subtree, and its
# enable is judged by the setup and hold analysis.
set registers {}
foreach name [port_registers $block] {
  set inst [$block findInst [string map {\\ {}} $name]]
  if {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  dict set registers $name 1
}

# ARRIVALS
set mean [mean_clock_arrival clk]
set low inf
set high -inf
set worst 0.0
set worst_name ""
set counted 0
set outside 0
dict for {name _} $registers {
  set clock_pin [get_pins -quiet [string map {\\ {}} $name]/CLK]
  if {![llength $clock_pin]} {
    continue
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  set low [expr {min($low, $arrival)}]
  set high [expr {max($high, $arrival)}]
  if {abs($arrival - $mean) > $limit_ps} {
    incr outside
  }
  if {abs($arrival - $mean) > $worst} {
    set worst [expr {abs($arrival - $mean)}]
    set worst_name $name
  }
  incr counted
}
set all_low inf
set all_high -inf
foreach pin [sta::all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e5} {
    continue
  }
  set all_low [expr {min($all_low, $arrival)}]
  set all_high [expr {max($all_high, $arrival)}]
}

set report [open $reports/port_skew_$corner.rpt w]
puts $report [format "corner %s\nregisters_insertion_ps %.1f to %.1f\nmean_arrival_ps %.1f" $corner $all_low $all_high $mean]
puts $report [format "port_registers %d\nport_registers_arrival_ps %.1f to %.1f" $counted $low $high]
puts $report [format "port_skew_ps %.1f (%s)\nlimit_ps %.1f\nport_registers_outside %d" $worst $worst_name $limit_ps $outside]
close $report
if {$counted == 0} {
  utl::error FLW 60 "No port registers found"
}
if {$worst > $limit_ps} {
  utl::error FLW 61 [format "Port-register skew %.1f ps at %s exceeds %.1f ps (%s)" $worst $corner $limit_ps $worst_name]
}
utl::report [format "Port-register skew at %s: %.1f ps over %d registers, limit %.1f ps" $corner $worst $counted $limit_ps]
