# Setup slack at SS through each hold buffer of a final database, on its SPEF.
source $::env(FLOW_DIR)/post_place.tcl
read_db $::env(DB)
define_corners ss
foreach file [corner_libraries_list SS] {
  read_liberty -corner ss $file
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
load_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set bounds {10 20 30 50 100}
set counts [lrepeat [llength $bounds] 0]
set total 0
set worst inf
set worst_name ""
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} {
    continue
  }
  set slack [get_property [get_pins [$inst getName]/Y] slack_max]
  incr total
  set index 0
  foreach bound $bounds {
    if {$slack < $bound} {
      lset counts $index [expr {[lindex $counts $index] + 1}]
    }
    incr index
  }
  if {$slack < $worst} {
    set worst $slack
    set worst_name [$inst getName]
  }
}
puts [format "hold buffers %d, worst setup slack through one %.1f ps at %s" $total $worst $worst_name]
foreach bound $bounds count $counts {
  puts [format "  below %3d ps: %d" $bound $count]
}
report_checks -through [get_pins $worst_name/Y] -path_delay max -digits 1
