source $::env(FLOW_DIR)/post_place.tcl
read_db $::env(DB)
read_signoff_corners
set ::clock_tree_built 1
load_sdc $::env(FUNC_SDC)
# Wires: the extracted SPEF at both corners where SPEF names one (a routed
# database), else the placement estimate with clock wires on M5.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef -corner ss $::env(SPEF)
  read_spef -corner ff $::env(SPEF)
} else {
  set_wire_parasitics_routed_clock
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# REGISTER ARRIVALS
set sums {ss 0.0 ff 0.0}
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  dict set sums ss [expr {[dict get $sums ss] + [get_property $pin arrival_max_rise]}]
  dict set sums ff [expr {[dict get $sums ff] + [get_property $pin arrival_min_rise]}]
  incr count
}
set mean_ss [expr {[dict get $sums ss] / $count}]
set mean_ff [expr {[dict get $sums ff] / $count}]
puts [format "registers %d: mean clock arrival %.1f ps at SS, %.1f ps at FF" $count $mean_ss $mean_ff]

# SRAMS
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  foreach clock_pin {clk rclk wclk} {
    set pin [get_pins -quiet $name/$clock_pin]
    if {![llength $pin]} {
      continue
    }
    set ss [get_property $pin arrival_max_rise]
    set ff [get_property $pin arrival_min_rise]
    puts [format "%s/%s: clock %.1f ps at SS (%+.1f), %.1f ps at FF (%+.1f)" $name $clock_pin \
      $ss [expr {$ss - $mean_ss}] $ff [expr {$ff - $mean_ff}]]
  }
  # Launching registers: the registers among the fanin start points of the
  # SRAM's data, address and enable inputs, and their mean clock at FF.
  set inputs {}
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ni {clk rclk wclk}} {
      lappend inputs $pin
    }
  }
  set launch_sum 0.0
  set launch_count 0
  set seen {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    # Ports among the start points have no cell.
    if {[catch {get_cells -quiet -of_objects $start} instance] || ![llength $instance]} {
      continue
    }
    set cell [get_full_name $instance]
    if {[dict exists $seen $cell]} {
      continue
    }
    set clock_pin [get_pins -quiet $cell/CLK]
    if {![llength $clock_pin]} {
      continue
    }
    dict set seen $cell 1
    set launch_sum [expr {$launch_sum + [get_property $clock_pin arrival_min_rise]}]
    incr launch_count
  }
  if {$launch_count} {
    set launch_ff [expr {$launch_sum / $launch_count}]
    foreach clock_pin {clk rclk wclk} {
      set pin [get_pins -quiet $name/$clock_pin]
      if {[llength $pin]} {
        puts [format "%s/%s: launching registers %d, their mean clock %.1f ps at FF; lead %.1f ps" \
          $name $clock_pin $launch_count $launch_ff [expr {$launch_ff - [get_property $pin arrival_min_rise]}]]
      }
    }
  } else {
    puts "$name: no launching register found"
  }
  set setup_in 1e9
  set hold_in 1e9
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] in {clk rclk wclk}} {
      continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup ne "" && $setup < $setup_in} { set setup_in $setup }
    if {$hold ne "" && $hold < $hold_in} { set hold_in $hold }
  }
  set setup_out 1e9
  foreach path [find_timing_paths -path_delay max -from [get_cells $name] -group_path_count 1] {
    set setup_out [get_property $path slack]
  }
  puts [format "%s: into the SRAM worst setup %.1f ps, worst hold %.1f ps; out of it worst setup %.1f ps" \
    $name $setup_in $hold_in $setup_out]
}
