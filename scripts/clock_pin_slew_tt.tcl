# Clock-pin slew at TT on a placed or globally routed database, wires estimated.
source $::env(FLOW_DIR)/post_place.tcl
read_db $::env(DB)
define_corners tt
foreach file [corner_libraries_list TT] {
  read_liberty -corner tt $file
}
set ::clock_tree_built 1
load_sdc $::env(FUNC_SDC)
set_wire_parasitics_routed_clock
set_propagated_clock [all_clocks]
if {[info exists ::env(GLOBAL_ROUTES)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set rows {}
foreach pin [concat [get_pins -quiet */CLK] [get_pins -quiet */clk]] {
  set slew [get_property $pin slew_max]
  if {$slew > 50.0} {
    lappend rows [list $slew [get_full_name $pin]]
  }
}
set over 0
foreach row [lsort -real -decreasing -index 0 $rows] {
  puts [format "%.1f %s" {*}$row]
  if {[lindex $row 0] > 60.0} {
    incr over
  }
}
puts "clock pins over 60 ps: $over, over 50 ps: [llength $rows]"
