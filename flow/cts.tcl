source $::env(FLOW_DIR)/post_place.tcl
source $::env(FLOW_DIR)/port_registers.tcl

read_db $build/6_stitch.odb
read_signoff_corners
load_sdc $::env(FUNC_SDC)
set_wire_parasitics_routed_clock
set block [ord::get_db_block]

# COMPUTE GATE
# The compute gate stops the clock of every computing unit in idle. It keeps its
# place one gate below the clock port, and the gates under it are handled as if
# its output were the clock port: gates nested below them are lifted to its
# output, not to the root, and it is never split into clones, so that its one
# output carries the whole compute trunk and the trunk above it reaches only the
# always-on logic. A netlist without it builds as before.
set trunk_gate [$block findInst u_gate_compute.u_icg]
if {$trunk_gate eq "NULL"} {
  set trunk_gate ""
}
utl::report "Compute gate: [expr {$trunk_gate eq {} ? {none} : [$trunk_gate getName]}]"

# NESTED CLOCK GATES
# A gate clocked from another gate's output sits a whole subtree deeper than
# the rest. Each such gate takes the upper gate's clock instead, and its enable
# becomes the AND of both enables: both latches are open in the same phase and
# share the test enable, so the gated clock is unchanged, and every register
# ends up one gate below the root.
proc gate_driver {net} {
  global trunk_gate
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]] && $inst ne $trunk_gate} {
        return $inst
      }
    }
  }
  return ""
}

# An upper gate whose enable is tied high passes its clock unchanged, so the
# gate below keeps its own enable and needs no joint gate. In run 008 such joint
# gates took the tie net across the core, and their inputs slewed 3.3 ns.
proc tied_high {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_SL]
set lifted 0
set joint_gates 0
set moved 1
while {$moved} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set upper [gate_driver [[$inst findITerm CLK] getNet]]
    if {$upper eq "" || [gate_driver [[$upper findITerm CLK] getNet]] ne ""} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set upper_clock [[$upper findITerm CLK] getNet]
    if {[tied_high [[$upper findITerm ENA] getNet]]} {
      $clock_pin disconnect
      $clock_pin connect $upper_clock
      incr lifted
      set moved 1
      continue
    }
    set enable_pin [$inst findITerm ENA]
    set own_enable [$enable_pin getNet]
    set joint [odb::dbInst_create $block $and_master "[$inst getName]_joint_enable"]
    [$joint findITerm A] connect $own_enable
    [$joint findITerm B] connect [[$upper findITerm ENA] getNet]
    set joint_net [odb::dbNet_create $block "[$inst getName]_joint_enable_net"]
    [$joint findITerm Y] connect $joint_net
    $enable_pin disconnect
    $enable_pin connect $joint_net
    lassign [$inst getLocation] x y
    $joint setLocation $x $y
    $joint setPlacementStatus PLACED
    $clock_pin disconnect
    $clock_pin connect $upper_clock
    incr lifted
    incr joint_gates
    set moved 1
  }
}
utl::report "Nested clock gates lifted to the root: $lifted, with joint enables: $joint_gates"

# The compute gate stands beside the clock pin, so that the compute trunk is
# built from the clock entry.
if {$trunk_gate ne ""} {
  set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  $trunk_gate setLocation [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2}] [$clock_pin_box yMax]
  $trunk_gate setPlacementStatus PLACED
}

# CLOCK GATE CLONES
# Synthesis gives each enable one gate, and some gates clock over a thousand
# registers spread over the whole core. Built from one point, such a gate's
# subtree took 400 ps beyond the registers on the free clock. Each gate with
# more than 64 sinks is split by k-means over its sinks' places into clones of
# about 64 sinks, each on the same clock, enable and test enable, placed at its
# sinks' centre. Gates under a gate are split first, so that the gate above
# clusters them where they finally stand. Every gate then takes the x4 SLVT
# cell, whose delay into a subtree is about a third of the x1's.
set sinks_per_gate 64

proc gate_sinks {gate} {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc kmeans {points k} {
  # Seeds spread along the points' order by x, then ten rounds of assignment.
  set order [lsort -integer -index 0 [lmap p $points {lindex $p}]]
  set centres {}
  for {set j 0} {$j < $k} {incr j} {
    lappend centres [lindex $order [expr {int(($j + 0.5) * [llength $order] / $k)}]]
  }
  for {set round 0} {$round < 10} {incr round} {
    set labels {}
    foreach p $points {
      lassign $p x y
      set best 0
      set best_distance inf
      set j 0
      foreach c $centres {
        lassign $c cx cy
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$d < $best_distance} {
          set best $j
          set best_distance $d
        }
        incr j
      }
      lappend labels $best
    }
    set sums [lrepeat $k {0 0 0}]
    foreach p $points label $labels {
      lassign [lindex $sums $label] sx sy n
      lset sums $label [list [expr {$sx + [lindex $p 0]}] [expr {$sy + [lindex $p 1]}] [expr {$n + 1}]]
    }
    set j 0
    foreach sum $sums {
      lassign $sum sx sy n
      if {$n > 0} {
        lset centres $j [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
      incr j
    }
  }
  return [list $labels $centres]
}

proc split_gate {gate} {
  global block sinks_per_gate trunk_gate
  if {$gate eq $trunk_gate} {
    return 0
  }
  set sinks [gate_sinks $gate]
  set k [expr {int(ceil(double([llength $sinks]) / $sinks_per_gate))}]
  if {$k < 2} {
    return 0
  }
  set points [lmap iterm $sinks {iterm_point $iterm}]
  lassign [kmeans $points $k] labels centres
  set master [$gate getMaster]
  set nets {}
  foreach pin {CLK ENA SE} {
    dict set nets $pin [[$gate findITerm $pin] getNet]
  }
  set clones [list $gate]
  for {set j 1} {$j < $k} {incr j} {
    set clone [odb::dbInst_create $block $master "[$gate getName]_clone_$j"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [dict get $nets $pin]
    }
    set net [odb::dbNet_create $block "[$gate getName]_clone_${j}_clock"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    lappend clones $clone
  }
  foreach iterm $sinks label $labels {
    if {$label != 0} {
      $iterm disconnect
      $iterm connect [[[lindex $clones $label] findITerm GCLK] getNet]
    }
  }
  foreach clone $clones centre $centres {
    lassign $centre x y
    $clone setLocation [expr {int($x)}] [expr {int($y)}]
    $clone setPlacementStatus PLACED
  }
  return [expr {$k - 1}]
}

# Depth of a gate below the clock port, in gates.
proc gate_depth {gate} {
  set depth 0
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      return $depth
    }
    incr depth
    set net [[$driver findITerm CLK] getNet]
  }
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [list [gate_depth $inst] $inst]
  }
}
set clones 0
set split 0
foreach entry [lsort -integer -decreasing -index 0 $gates] {
  set added [split_gate [lindex $entry 1]]
  if {$added} {
    incr split
    incr clones $added
  }
}
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
global_connect
utl::report "Clock gate clones: $split gates split into $clones more"
detailed_placement

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well
# before the registers. Their clock pins leave their nets for the build and
# are hung on the register tree of the same net afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
utl::report "SRAM clock pins held out of the tree: [llength $sram_clocks]"

# CLOCK TREE
# The clk root is the port at the middle of the south edge. SLVT buffers keep
# the insertion delay short; the flops keep their own flavour. The builder is
# told to leave the gates' subtrees out of its balancing. With them in, it
# padded branches with delay buffers, ten registers came out near 700 ps, and
# the worst hold before repair was -488 ps against -166 ps without.
# The tree gets no dummy loads, since the builder finds no layout for the
# inverter it picks for them.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable -no_insertion_delay -repair_clock_nets -dont_use_dummy_load

# LEAF BUFFERS
# The builder leaves each leaf buffer at its branch point, which below a gate
# clone can be a corner of its sinks' spread: in run 009 leaf nets 60 to 80 um
# wide were driven from one end, and their clock pins slewed up to 209 ps at SS.
# Each buffer that drives only sinks moves to the centre of their bounding box,
# which lengthens only the net above it, whose one load is the buffer.
set moved_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set sinks {}
  set leaf 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match clkbuf* [[$iterm getInst] getName]]} {
      set leaf 0
      break
    }
    lappend sinks [$iterm getInst]
  }
  if {!$leaf || ![llength $sinks]} {
    continue
  }
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach sink $sinks {
    set box [$sink getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  $inst setLocation [expr {int(($x0 + $x1) / 2)}] [expr {int(($y0 + $y1) / 2)}]
  incr moved_leaves
}
utl::report "Leaf buffers moved to their sinks' centre: $moved_leaves"

# A tree net of four loads or more whose loads still spread over more than
# 80 um (half the perimeter of their box) is split by k-means into two, and the second half gets a buffer
# of the same kind from the same input net, so both halves keep their level.
# On run 009's tree these were the root tree's last nets, whose loads are gate
# clones and leaf buffers up to 117 um apart, and whose clock pins slewed up to
# 176 ps at SS.
set split_nets 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 4} {
    continue
  }
  set points [lmap iterm $sinks {iterm_point $iterm}]
  set xs [lsort -integer [lmap p $points {lindex $p 0}]]
  set ys [lsort -integer [lmap p $points {lindex $p 1}]]
  set spread [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double([$block getDbUnitsPerMicron])}]
  if {$spread <= 80.0} {
    continue
  }
  lassign [kmeans $points 2] labels centres
  set second [llength [lsearch -all $labels 1]]
  if {$second == 0 || $second == [llength $labels]} {
    continue
  }
  set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split"]
  set twin_net [odb::dbNet_create $block "[$inst getName]_split_net"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  foreach iterm $sinks label $labels {
    if {$label == 1} {
      $iterm disconnect
      $iterm connect $twin_net
    }
  }
  foreach buffer [list $inst $twin] centre $centres {
    lassign $centre x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
  }
  incr split_nets
}
utl::report "Tree nets split in two: $split_nets"

# COMPUTE GATE ON THE CLOCK PORT
# The builder hangs the compute gate, one sink among the always-on logic's, at
# the end of a branch of the free tree as deep as the others. Its clock pin
# moves onto the clock port's net, beside which it stands, and the branch that
# fed only the gate is removed.
proc tree_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set port_net [[$block findBTerm clk] getNet]
set removed_branch 0
if {$trunk_gate ne ""} {
  set branch [[$trunk_gate findITerm CLK] getNet]
  [$trunk_gate findITerm CLK] disconnect
  [$trunk_gate findITerm CLK] connect $port_net
  while {$branch ne $port_net} {
    set loads 0
    foreach iterm [$branch getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    set driver [tree_net_driver $branch]
    if {$loads > 0 || $driver eq "" || ![string match clk* [$driver getName]]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $branch
    incr removed_branch
    set branch $input
  }
  utl::report "Compute gate on the clock port's net; free-tree buffers removed with its branch: $removed_branch"

  # With the gate on it, the port's net carried the long wire to the free tree's
  # root and the gate, and the gate's clock pin slewed 113.6 ps at TT on a trial's
  # global routes. A buffer at the pin drives both.
  set entry [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] clock_entry_buffer]
  set entry_net [odb::dbNet_create $block clock_entry_net]
  $entry_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $entry_net
  }
  [$entry findITerm A] connect $port_net
  [$entry findITerm Y] connect $entry_net
  lassign [$trunk_gate getLocation] entry_x entry_y
  $entry setLocation $entry_x $entry_y
  $entry setPlacementStatus PLACED
  set port_net $entry_net
}

# SRAM CLOCK BUFFERS
# Each SRAM clock pin gets a buffer of its own beside it, on the tree of its
# own clock. Hung on the leaf itself in run 008, the SRAM's 25 fF slowed that
# leaf's flops to 171 ps of clock slew. Its feed climbs the tree one buffer at
# a time until the SRAM is clocked at least 30 ps at FF before the mean of the
# registers that drive its inputs, so that its 50 ps of input hold comes from
# the clock rather than from delay cells. In run 012, fed beside the nearest
# leaf buffer, four SRAMs were clocked 16 to 44 ps after the register mean at
# FF.
set sram_lead_ps 30.0
set_propagated_clock [all_clocks]
proc leaf_nets {net} {
  set leaves {}
  set drives_sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master] && [string match clk* [$inst getName]]} {
      lappend leaves {*}[leaf_nets [[$inst findITerm Y] getNet]]
    } else {
      set drives_sinks 1
    }
  }
  if {$drives_sinks || ![llength $leaves]} {
    lappend leaves $net
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Arrival at FF at a clock net's driver output.
proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_min_rise]
    }
  }
  return 0.0
}

estimate_parasitics -placement
set sram_reports {}
set sram_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set sram_buffer_width [$sram_buffer_master getWidth]
set halo [expr {int($macro_halo * [$block getDbUnitsPerMicron])}]
set index 0
foreach entry $sram_clocks {
  lassign $entry iterm net
  set macro [$iterm getInst]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best $net
  set best_distance inf
  foreach leaf [leaf_nets $net] {
    set driver [net_driver $leaf]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feeds [list $best]
  while {1} {
    set driver [net_driver [lindex $feeds end]]
    if {$driver eq "" || ![string match clk* [$driver getName]] || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    lappend feeds [[$driver findITerm A] getNet]
  }
  set feeds [lrange $feeds 1 end]
  if {![llength $feeds]} {
    set feeds [list $best]
  }
  set feed [lindex $feeds 0]

  set buffer [odb::dbInst_create $block $sram_buffer_master "sram_clock_buffer_$index"]
  set buffer_net [odb::dbNet_create $block "sram_clock_buffer_${index}_net"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  set macro_box [$macro getBBox]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - $halo - $sram_buffer_width}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED

  set launch 0.0
  set launch_count 0
  set data_pins {}
  foreach data_iterm [$macro getITerms] {
    if {[$data_iterm isInputSignal] && [$data_iterm getNet] ne "NULL" && [[$data_iterm getMTerm] getName] ni {clk rclk wclk}} {
      lappend data_pins [get_pins [$macro getName]/[[$data_iterm getMTerm] getName]]
    }
  }
  foreach register [get_fanin -to $data_pins -startpoints_only -only_cells -flat] {
    set register_clock [get_pins -quiet [get_full_name $register]/CLK]
    if {[llength $register_clock]} {
      set launch [expr {$launch + [get_property $register_clock arrival_min_rise]}]
      incr launch_count
    }
  }
  set target [expr {$launch_count ? $launch / $launch_count - $sram_lead_ps : -1e9}]
  # A candidate's arrival is taken as its driver's output plus what the SRAM
  # adds at FF, which saves a parasitics estimate for each step of the climb:
  # about 35 ps for the buffer beside the macro and its wire, and 60 ps with a
  # gate clone and its tap buffer ahead of it (run 013's trial trees).
  set chosen ""
  set gate [net_driver [lindex $feeds end]]
  if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
    # Every SRAM behind a gate gets a clone of that gate of its own, beside the
    # macro, which keeps the enable and climbs the trunk above the gate. Inside
    # the gate's subtree, run 013's trial tree left four banks 10 to 13 ps
    # after their registers even at the gate's own output.
    set trunk [list [[$gate findITerm CLK] getNet]]
    while {1} {
      set driver [net_driver [lindex $trunk end]]
      if {$driver eq "" || ![string match clk* [$driver getName]] || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        break
      }
      lappend trunk [[$driver findITerm A] getNet]
    }
    set trunk_feed [lindex $trunk end]
    foreach candidate $trunk {
      if {[net_arrival $candidate] + 60.0 <= $target} {
        set trunk_feed $candidate
        break
      }
    }
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_sram_$index"]
    foreach pin {ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    # A buffer at the trunk net's driver takes the wire to the clone, so that
    # the trunk carries one small input more and not the wire: with the clone
    # on the trunk itself, the u_skid_tpl port registers below the line
    # buffers' tap came 13 ps later in a trial. As BUFx4, the tap left the
    # clones' clock pins at up to 103.7 ps of slew on the routed trial, so it
    # takes BUFx12.
    set tap [odb::dbInst_create $block $tap_master "sram_clock_buffer_${index}_tap"]
    set tap_net [odb::dbNet_create $block "sram_clock_buffer_${index}_tap_net"]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $trunk_feed
    [$tap findITerm Y] connect $tap_net
    [$clone findITerm CLK] connect $tap_net
    $clone setLocation $x [expr {$pin_y + [$sram_buffer_master getHeight]}]
    $clone setPlacementStatus PLACED
    set trunk_driver [net_driver $trunk_feed]
    if {$trunk_driver ne ""} {
      lassign [$trunk_driver getLocation] tap_x tap_y
    } else {
      lassign [$clone getLocation] tap_x tap_y
    }
    $tap setLocation $tap_x $tap_y
    $tap setPlacementStatus PLACED

    # A long tap wire left the clones' clock pins at up to 112.4 ps at TT on a
    # trial's global routes, so a repeater halves it.
    lassign [$clone getLocation] clone_x clone_y
    if {abs($clone_x - $tap_x) + abs($clone_y - $tap_y) > 60 * [$block getDbUnitsPerMicron]} {
      set repeater [odb::dbInst_create $block $tap_master "sram_clock_buffer_${index}_repeater"]
      set repeater_net [odb::dbNet_create $block "sram_clock_buffer_${index}_repeater_net"]
      $repeater_net setSigType CLOCK
      [$clone findITerm CLK] disconnect
      [$repeater findITerm A] connect $tap_net
      [$repeater findITerm Y] connect $repeater_net
      [$clone findITerm CLK] connect $repeater_net
      $repeater setLocation [expr {($clone_x + $tap_x) / 2}] [expr {($clone_y + $tap_y) / 2}]
      $repeater setPlacementStatus PLACED
    }
    set chosen [odb::dbNet_create $block "[$gate getName]_sram_${index}_clock"]
    $chosen setSigType CLOCK
    [$clone findITerm GCLK] connect $chosen
  } else {
    set chosen [lindex $feeds end]
    foreach candidate $feeds {
      if {[net_arrival $candidate] + 35.0 <= $target} {
        set chosen $candidate
        break
      }
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $chosen
  lappend sram_reports [list [get_pins [$macro getName]/[[$iterm getMTerm] getName]] $index $chosen \
    [expr {$target + $sram_lead_ps}] $launch_count]
  incr index
}
global_connect
utl::report "SRAM clock buffers: $index"

# TREE BUFFER SIZE
# The builder drives every tree net with BUFx12, also leaves of six to ten
# flops, and its 2,324 BUFx12 gave most of run 012's 12.0 mW of clock power at
# full load and 2.3 of its 3.7 mW in idle. Each tree buffer takes the smallest
# SLVT buffer that keeps the slew at its loads within a bound at SS on the
# placement estimate: 45 ps into the tree's own buffers, then 40 ps at the
# clock pins of the leaves. With 50 ps, leaves of the routed trial reached
# 76 ps at SS, about 1.5 times their estimate, against the 60 ps limit at TT.
# Inner buffers keep at least BUFx8, since they drive the long trunk wires. A
# buffer that drives gate clones counts as a leaf: kept at BUFx8, those 164
# buffers took 0.55 mW more of trunk power in a trial, for 0.7 ps less of
# port-register spread.
# The SRAM clocks are hung first, so that their taps on the trunk are sized too.
set leaf_buffers {}
set inner_buffers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
      set leaf 0
    }
  }
  if {$leaf} {
    lappend leaf_buffers $inst
  } else {
    lappend inner_buffers $inst
  }
}

proc load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc size_tree_buffers {buffers masters bound label} {
  set pending $buffers
  foreach master $masters {
    foreach inst $pending {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    estimate_parasitics -placement
    set too_slow {}
    foreach inst $pending {
      if {[load_slew $inst] > $bound} {
        lappend too_slow $inst
      }
    }
    utl::report "$label buffers as $master: [expr {[llength $pending] - [llength $too_slow]}] of [llength $pending]"
    if {$master ne [lindex $masters end]} {
      set pending $too_slow
    }
  }
}

size_tree_buffers $inner_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} 45.0 Inner
size_tree_buffers $leaf_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} 40.0 Leaf

# SRAM CLOCK ARRIVALS
estimate_parasitics -placement
foreach entry $sram_reports {
  lassign $entry clock_pin buffer_index chosen launch_mean launch_count
  utl::report [format "%s: sram_clock_buffer_%d fed from %s, clock %.1f ps at FF against %.1f ps for its %d launching registers" \
    [get_full_name $clock_pin] $buffer_index [$chosen getName] [get_property $clock_pin arrival_min_rise] $launch_mean $launch_count]
}

# ALWAYS-ON ROOT DELAY
# The registers under the compute gate are clocked through the gate and the
# compute trunk, the always-on ones through the free tree alone, which reaches
# fewer sinks. The port registers are all on the always-on side, at its far
# ends by the pins. Buffers between the clock port and the free tree's root
# delay the always-on side, one at a time, while the port registers' mean
# arrival at SS on the placement estimate is more than 10 ps before the
# registers' mean arrival (the specification's, as the port-skew check reads
# it). Early port registers are balanced after the tree; late ones cannot be.
# In the first trial, delaying the always-on side until its mean was within
# 10 ps of the compute side's took two buffers and left the port registers up
# to 64 ps after the mean.
proc under_trunk {net} {
  global trunk_gate under_trunk_cache
  set name [$net getName]
  if {[info exists under_trunk_cache($name)]} {
    return $under_trunk_cache($name)
  }
  set driver [tree_net_driver $net]
  set result 0
  if {$driver eq ""} {
    set result 0
  } elseif {$driver eq $trunk_gate} {
    set result 1
  } else {
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set result [under_trunk [$input getNet]]
    }
  }
  set under_trunk_cache($name) $result
  return $result
}

proc side_means {} {
  global block
  set sums {0 0.0 0 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {![llength $pin]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set side [expr {[under_trunk [$clock getNet]] ? 2 : 0}]
    lset sums $side [expr {[lindex $sums $side] + 1}]
    lset sums [expr {$side + 1}] [expr {[lindex $sums [expr {$side + 1}]] + $arrival}]
  }
  lassign $sums free_count free_sum gated_count gated_sum
  list $free_count [expr {$free_count ? $free_sum / $free_count : 0.0}] \
    $gated_count [expr {$gated_count ? $gated_sum / $gated_count : 0.0}]
}

set root_delays 0
if {$trunk_gate ne ""} {
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
  set gate_x [[$trunk_gate getBBox] xMin]
  set gate_y [[$trunk_gate getBBox] yMin]
  while {1} {
    estimate_parasitics -placement
    array unset under_trunk_cache
    lassign [side_means] free_count free_mean gated_count gated_mean
    set mean [mean_clock_arrival clk ss]
    set port_sum 0.0
    set port_count 0
    foreach name [port_registers $block] {
      set pin [get_pins -quiet [string map {\\ {}} $name]/CLK]
      if {![llength $pin]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set port_sum [expr {$port_sum + [get_property $pin arrival_max_rise]}]
      incr port_count
    }
    set port_mean [expr {$port_count ? $port_sum / $port_count : $mean}]
    utl::report [format "Mean clock arrival at SS: always-on %.1f ps (%d registers), compute %.1f ps (%d registers), port registers %.1f ps (%d) against the mean %.1f ps, root delay buffers %d" \
      $free_mean $free_count $gated_mean $gated_count $port_mean $port_count $mean $root_delays]
    if {$port_mean >= $mean - 10.0 || $root_delays >= 12} {
      break
    }
    set delay [odb::dbInst_create $block $delay_master "clock_root_delay_$root_delays"]
    set delay_net [odb::dbNet_create $block "clock_root_delay_${root_delays}_net"]
    $delay_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
      if {[$iterm getInst] ne $trunk_gate} {
        $iterm disconnect
        $iterm connect $delay_net
      }
    }
    [$delay findITerm A] connect $port_net
    [$delay findITerm Y] connect $delay_net
    $delay setLocation $gate_x [expr {$gate_y + ($root_delays + 1) * [$delay_master getHeight]}]
    $delay setPlacementStatus PLACED
    incr root_delays
  }
}
global_connect

# LEGALIZATION
detailed_placement
check_placement -verbose
write_stage 7_cts_tree
