source $::env(FLOW_DIR)/common.tcl

read_db $build/5_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN CHAINS
# Every scan flop joins one of twelve chains, balanced to within one flop and
# stitched in the order of a Hilbert curve over the core, so that each link
# runs between neighbours. ring_clk flops come first and clk flops follow; the
# chain that passes from one to the other takes a lockup latch there, clocked
# by the launching flop's clock and open while it is low. SDFH has only QN, so
# every flop inverts the chain's data; the latch does not. No chain ends on the
# first stage of a synchronizer, whose output must reach only its second stage.
set chain_count 12
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# CLOCK DOMAINS
# Each flop's clock net is traced up through clock gates and buffers to its port.
proc clock_root {net} {
  global clock_roots
  set id [$net getId]
  if {[info exists clock_roots($id)]} {
    return $clock_roots($id)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set upstream [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set upstream [[$driver findITerm A] getNet]
      } else {
        utl::error FLW 40 "Clock net [$net getName] is driven by [$driver getName] ($master)"
      }
      set root [clock_root $upstream]
    }
  }
  if {$root eq ""} {
    utl::error FLW 41 "Clock net [$net getName] reaches no clock port"
  }
  set clock_roots($id) $root
  return $root
}

# HILBERT ORDER
# Index of a point on a 1024 x 1024 Hilbert curve over the core.
proc hilbert_index {x y} {
  set n 1024
  set d 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$s - 1 - $x}]
        set y [expr {$s - 1 - $y}]
      }
      set t $x
      set x $y
      set y $t
    }
  }
  return $d
}

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_dx [$core dx]
set core_dy [$core dy]

proc curve_position {inst} {
  global core_x0 core_y0 core_dx core_dy
  lassign [$inst getLocation] x y
  set gx [expr {min(1023, max(0, int(1024.0 * ($x - $core_x0) / $core_dx)))}]
  set gy [expr {min(1023, max(0, int(1024.0 * ($y - $core_y0) / $core_dy)))}]
  return [hilbert_index $gx $gy]
}

set ring_flops {}
set compute_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      utl::error FLW 42 "Scan flop [$inst getName] is not a rising-edge SDFH"
    }
    continue
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  set entry [list [curve_position $inst] $inst]
  switch -- $domain {
    ring_clk { lappend ring_flops $entry }
    clk { lappend compute_flops $entry }
    default { utl::error FLW 43 "Flop [$inst getName] is clocked from $domain" }
  }
}
set order {}
foreach entry [lsort -integer -index 0 $ring_flops] {
  lappend order [lindex $entry 1]
}
foreach entry [lsort -integer -index 0 $compute_flops] {
  lappend order [lindex $entry 1]
}
set ring_count [llength $ring_flops]
set flop_count [llength $order]
utl::report "Scan flops: $flop_count ($ring_count on ring_clk, [llength $compute_flops] on clk)"

proc is_first_stage {inst} {
  regexp {_sync\.first_stage} [$inst getName]
}

# HELPERS
proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst target} {
  lassign [$target getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# STITCHING
set report [open $reports/6_scan_chains.txt w]
set chain_file [open $build/6_scan_chains.txt w]
puts $report "chain flops ring_clk_flops lockup first last"
set start 0
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set flops [lrange $order $start [expr {$start + $size - 1}]]
  set chain_ring [expr {max(0, min($size, $ring_count - $start))}]
  incr start $size

  # The last flop must not be a synchronizer's first stage: it changes places
  # with the nearest flop before it of the same clock that is not one.
  set last [expr {$size - 1}]
  if {[is_first_stage [lindex $flops $last]]} {
    for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
      set candidate [lindex $flops $i]
      if {![is_first_stage $candidate] && (($i < $chain_ring) == ($last < $chain_ring))} {
        set flops [lreplace $flops $i $i [lindex $flops $last]]
        set flops [lreplace $flops $last $last $candidate]
        break
      }
    }
  }
  if {[is_first_stage [lindex $flops end]]} {
    utl::error FLW 44 "Chain $chain still ends on [[lindex $flops end] getName]"
  }

  # Scan input: a port buffer beside the first flop's side of the die.
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {[llength [$port_net getITerms]]} {
    utl::error FLW 45 "scan_in\[$chain\] already has loads"
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $port_net
  set link [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $link
  set pin_box [$port getBBox]
  set px [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set py [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED

  set lockup ""
  set index 0
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    if {$index == $chain_ring && $index > 0} {
      # ring_clk to clk: the lockup latch holds the last ring_clk flop's
      # output through the high phase of its clock.
      set previous [lindex $flops [expr {$index - 1}]]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      [$latch findITerm D] connect $link
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set link [odb::dbNet_create $block "scan_lockup_out_$chain"]
      [$latch findITerm Q] connect $link
      place_near $latch $flop
      set lockup [$latch getName]
      incr latches
      puts $chain_file "$chain latch [$latch getName]"
    }
    $si connect $link
    puts $chain_file "$chain flop [$flop getName]"
    set link [output_net $flop QN]
    incr index
  }

  # Scan output: the port buffer leaves the tie-off and takes the last flop.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_buffers {}
  foreach iterm [[$out_port getNet] getITerms] {
    lappend out_buffers [$iterm getInst]
  }
  if {[llength $out_buffers] != 1} {
    utl::error FLW 46 "scan_out\[$chain\] has [llength $out_buffers] drivers"
  }
  set out_input [[lindex $out_buffers 0] findITerm A]
  set tie_net [$out_input getNet]
  $out_input disconnect
  $out_input connect $link
  if {[llength [$tie_net getITerms]] == 1} {
    set driver [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie_net
  }
  puts $report [format "%d %d %d %s %s %s" $chain $size $chain_ring \
    [expr {$lockup eq "" ? "-" : $lockup}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
close $chain_file
if {$start != $flop_count} {
  utl::error FLW 47 "Stitched $start of $flop_count flops"
}
if {$ring_count > 0 && $ring_count < $flop_count && $latches != 1} {
  utl::error FLW 48 "Expected one lockup latch, made $latches"
}

# Supply pins of the new cells join the grid.
global_connect

# LEGALIZATION
detailed_placement
check_placement -verbose
utl::report "Scan stitching: $chain_count chains, $flop_count flops, $latches lockup latches"

write_stage 6_stitch
