# CLOCK SKEW FOR SETUP
# Both moves act on one register's clock pin and find their registers by the
# paths that miss. In run 010 the worst path, from the solver's row registers
# to its half sums, had its launch clock 40 to 56 ps after the capture clock,
# on a late leaf below a clone of the solver's busy gate.

# A leaf net's buffer and the net that feeds it.
proc leaf_parent {net} {
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
      return [[$driver findITerm A] getNet]
    }
  }
  return ""
}

# Least hold slack of the data paths that a register launches, scan paths
# aside, which shift-mode hold repair serves.
proc launch_hold {clock_pin} {
  set hold 1e9
  foreach path [find_timing_paths -path_delay min -from $clock_pin -group_path_count 50 -endpoint_path_count 1] {
    if {[get_property [get_property $path endpoint] lib_pin_name] ne "SI"} {
      set hold [expr {min($hold, [get_property $path slack])}]
    }
  }
  return $hold
}

# The launch register of each path below miss_ps moves from its leaf clock net
# to the net above the leaf's buffer, if its own input has setup_ps to spare
# and its data paths hold_ps of hold. Returns the clock nets it changed.
proc earlier_launch {miss_ps setup_ps hold_ps} {
  set starts {}
  foreach path [find_timing_paths -path_delay max -slack_max $miss_ps -group_path_count 200 -endpoint_path_count 1] {
    if {![catch {get_cells -of_objects [get_property $path startpoint]} cell] && [llength $cell]} {
      dict set starts [get_full_name $cell] 1
    }
  }
  set changed {}
  foreach register [dict keys $starts] {
    set clock_pin [get_pins -quiet $register/CLK]
    set data_pin [get_pins -quiet $register/D]
    if {![llength $clock_pin] || ![llength $data_pin] || [get_property $data_pin slack_max] < $setup_ps} {
      continue
    }
    if {[launch_hold $clock_pin] < $hold_ps} {
      continue
    }
    set iterm [[sta::sta_to_db_inst [get_cells $register]] findITerm CLK]
    set leaf [$iterm getNet]
    set parent [leaf_parent $leaf]
    if {$parent eq "" || $parent eq "NULL"} {
      continue
    }
    $iterm disconnect
    $iterm connect $parent
    lappend changed [$leaf getName] [$parent getName]
    utl::report "Earlier launch: $register from [$leaf getName] to [$parent getName]"
  }
  utl::report "Earlier launch: [expr {[llength $changed] / 2}] registers"
  return [lsort -unique $changed]
}

# A register whose input is within near_ps of its setup limit, whose own paths
# have launch_ps to spare and whose input has hold_ps of hold, takes its clock
# through a buffer of its own on its leaf net. BUFx2 SLVT adds about 15 ps at
# SS. Returns the clock nets it changed.
proc useful_skew {near_ps launch_ps hold_ps name} {
  # Each query below ends the paths of the one before, so the endpoints are
  # named first.
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -slack_max $near_ps -group_path_count 200 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set late {}
  foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    if {[get_property $pin lib_pin_name] ne "D"} {
      continue
    }
    set register [get_full_name [get_cells -of_objects $pin]]
    set clock_pin [get_pins -quiet $register/CLK]
    if {![llength $clock_pin]} {
      continue
    }
    set launch [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1]
    if {![llength $launch] || [get_property $launch slack] < $launch_ps || [get_property $pin slack_min] < $hold_ps} {
      continue
    }
    set clock_net [[[sta::sta_to_db_inst [get_cells $register]] findITerm CLK] getNet]
    dict lappend late [$clock_net getName] $register/CLK
  }
  set skewed 0
  set changed {}
  dict for {net pins} $late {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net $net -load_pins [lsort -unique $pins] -buffer_name $name -net_name $name
    incr skewed [llength [lsort -unique $pins]]
    lappend changed $net
  }
  utl::report "Useful skew: $skewed registers on [dict size $late] clock nets"
  return $changed
}
