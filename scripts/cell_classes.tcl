# Cells of a database by class, from their masters and from the names that
# synthesis and each OpenROAD step give them (env DB; one line a class).
source $::env(FLOW_DIR)/common.tcl
read_db $::env(DB)

set by_master {
  {macro {}}
  {tie {^TIE}}
  {flop {^(SDF|DFF|ASYNC_DFF|DHL|DLL)}}
  {clock_gate {^ICG}}
  {fill {^FILLER}}
  {tap {^TAPCELL}}
}
set by_name {
  {clock_tree {^(clkbuf|clkload|clkport_|sram_clock_buffer)}}
  {clock_skew {^(cts_skew|eco_skew|eco3_skew)}}
  {clock_joint_enable {_joint_enable$}}
  {scan_output_gate {^scan_out_gate_}}
  {port_buffer {^(input|output)\d+$}}
  {scan_port_buffer {^scan_(in|out)_buffer}}
  {design_repair {^(place|load_slew|wire|max_length|fanout)\d+$}}
  {timing_repair {^(rebuffer|split|clone)\d*$|_clone_\d+$}}
  {hold_buffer {^hold\d+$}}
  {logic {^_\d+_$}}
}
set counts {}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set class other
  if {[$master isBlock]} {
    set class macro
  } else {
    foreach entry [lrange $by_master 1 end] {
      if {[regexp [lindex $entry 1] [$master getName]]} {
        set class [lindex $entry 0]
        break
      }
    }
  }
  if {$class eq "other"} {
    foreach entry $by_name {
      if {[regexp [lindex $entry 1] $name]} {
        set class [lindex $entry 0]
        break
      }
    }
  }
  dict incr counts $class
  if {$class eq "other" && [llength $unknown] < 10} {
    lappend unknown "$name [$master getName]"
  }
}
foreach class [concat [lmap entry $by_master {lindex $entry 0}] [lmap entry $by_name {lindex $entry 0}] other] {
  puts [format "cells %-20s %7d" $class [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]]
}
foreach line $unknown {
  puts "other: $line"
}
