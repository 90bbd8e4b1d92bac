# PORT-REGISTER ARRIVALS
# The port budgets count from the registers' mean clock arrival (the SDC's
# mean_clock_arrival), and each register on a port path must be clocked within
# 47 ps of that mean (5% of the period). The tree builder balances only within each gate's subtree: in run
# 007 the port registers behind the always-open stream gates were clocked from
# 187 ps against a mean of 356 ps at SS. Each group of early port registers on
# one clock net gets a chain of buffers on its clock pins, placed at the
# group's centre, until its mean arrival is within the target of the mean at
# the slow corner (arrivals are the latest over the loaded corners).
# A chain gets about one buffer for each step of its shortfall, and the rounds
# correct what the estimate missed. Late port registers cannot be moved
# earlier here and are only reported.
proc clock_pin_of {name} {
  get_pins -quiet [string map {\\ {}} $name]/CLK
}

proc balance_port_registers {registers buffer_cell target_ps step_ps rounds} {
  set block [ord::get_db_block]
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk ss]
    # Early registers grouped by the net on their clock pin.
    set groups {}
    set low inf
    set high -inf
    set late 0
    foreach name $registers {
      set pin [clock_pin_of $name]
      if {![llength $pin]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
      if {$arrival > $mean + $target_ps} {
        incr late
      }
      if {$arrival < $mean - $target_ps} {
        set net [[[sta::sta_to_db_pin $pin] getNet] getName]
        dict lappend groups $net [list $pin $arrival]
      }
    }
    utl::report [format "Port registers round %d: mean arrival %.1f ps, port registers %.1f to %.1f ps, %d early groups, %d late registers" \
      $round $mean $low $high [dict size $groups] $late]
    if {![dict size $groups]} {
      break
    }
    dict for {net members} $groups {
      set pins {}
      set sum 0.0
      set xs 0
      set ys 0
      foreach member $members {
        lassign $member pin arrival
        lappend pins $pin
        set sum [expr {$sum + $arrival}]
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        incr xs $x
        incr ys $y
      }
      set count [llength $members]
      set need [expr {$mean - $sum / $count}]
      set chain [expr {max(1, int($need / $step_ps))}]
      set dbu [$block getDbUnitsPerMicron]
      set location [list [expr {double($xs) / $count / $dbu}] [expr {double($ys) / $count / $dbu}]]
      for {set i 0} {$i < $chain} {incr i} {
        insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pins -location $location \
          -buffer_name clkport_$inserted -net_name clkport_net_$inserted
        # The tool may number the new net's name: take it from a moved pin.
        set net [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getName]
        incr inserted
      }
    }
  }
  utl::report "Port-register clock buffers inserted: $inserted"
  return $inserted
}
