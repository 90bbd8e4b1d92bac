source $::env(FLOW_DIR)/post_place.tcl
source $::env(FLOW_DIR)/eco_timing.tcl
source $::env(FLOW_DIR)/port_registers.tcl

# ECO ON THE ROUTED DATABASE
# The routed layout is timed on its extracted wires, read back into the timer,
# with the clock gates timed on their master clock (flow/eco_timing.tcl), so
# that no generated clock mixes the corners and SS and FF share a session:
#   func   SS+FF  func    slew, capacitance, setup and hold   10_route -> 11_eco_func
#   shift  SS+FF  shift   hold                                -> 11_eco_shift
#   tt     TT     shift   clock-pin slew and hold, then every -> 11_eco
#                         signal wire is taken off and the whole design is
#                         routed again from a new global route.
# Only new and resized cells move, and their nets lose their wires; until the
# last session those nets are timed without wires. In run 009 the detailed
# router, started on the routed database with such nets open, worked the whole
# design against the old wires (1.1 million violations at 30% of its first
# pass), which is why the last session routes everything again.
set step $::env(ECO_STEP)
set corner [dict get {func SS+FF shift SS+FF tt TT} $step]
set sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC) tt $::env(SHIFT_SDC)] $step]
set stage_in [dict get {func 10_route shift 11_eco_func tt 11_eco_shift} $step]
set stage_out [dict get {func 11_eco_func shift 11_eco_shift tt 11_eco} $step]
read_db $build/$stage_in.odb
if {$step eq "tt"} {
  read_timing_corner TT
  set spef_corners {}
} else {
  read_timing_corners
  set spef_corners {ss ff}
}
load_sdc_routed $sdc
set block [ord::get_db_block]

proc eco_figures {tag} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set setup_violators 0
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    incr setup_violators
  }
  set hold_violators 0
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    incr hold_violators
  }
  utl::report [format "Timing %s at %s: worst setup %.1f ps (%d endpoints below 0), worst hold %.1f ps (%d endpoints below 0)" \
    $tag $::corner $setup $setup_violators $hold $hold_violators]
  return [list setup_ps [format %.1f $setup] setup_violators $setup_violators \
    hold_ps [format %.1f $hold] hold_violators $hold_violators]
}

# CLOCK-PIN SLEW
# Register, gate and SRAM clock pins over a limit, worst first.
proc clock_pins_over {limit} {
  set over {}
  foreach pin [concat [get_pins -quiet */CLK] [get_pins -quiet */clk]] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend over [list $slew [get_full_name $pin]]
    }
  }
  lsort -real -decreasing -index 0 $over
}

proc report_clock_pins {tag limit} {
  set over [clock_pins_over $limit]
  set worst [expr {[llength $over] ? [lindex $over 0] : {0 -}}]
  utl::report [format "Clock-pin slew %s at %s: %d pins over %.0f ps, worst %.1f ps at %s" \
    $tag $::corner [llength $over] $limit {*}$worst]
  return [list clock_pins_over_${limit}ps [llength $over] worst_clock_pin_slew_ps [format %.1f [lindex $worst 0]]]
}

# The driver of each clock net whose pins read over 54 ps at TT (the
# specification's 60 ps less a tenth, for the new route) takes the next size.
set clock_buffer_sizes {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_gate_sizes {ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
proc upsize_clock_drivers {limit} {
  set db [ord::get_db]
  set drivers {}
  foreach item [clock_pins_over $limit] {
    set pin_name [lindex $item 1]
    set at [string last / $pin_name]
    set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$at - 1}]]]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    set term [$inst findITerm [string range $pin_name [expr {$at + 1}] end]]
    if {$term eq "NULL" || $term eq ""} {
      continue
    }
    set net [$term getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  set resized 0
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    foreach sizes [list $::clock_buffer_sizes $::clock_gate_sizes] {
      set at [lsearch -exact $sizes $master]
      if {$at >= 0 && $at < [llength $sizes] - 1} {
        $inst swapMaster [$db findMaster [lindex $sizes $at+1]]
        incr resized
      }
    }
  }
  utl::report "Clock drivers given the next size: $resized of [dict size $drivers]"
  return $resized
}

# LATE PORT REGISTERS
# The tree stage balanced the port registers with the held-open stream gate
# timed by a generated clock, which read its registers about 100 ps early, so
# the skid buffers' control registers got chains of seven clock buffers and
# came out about 100 ps late at TT (run 010). A late port register's chain
# buffers are taken out one at a time, from the register's end, until its
# arrival is within the target of the mean at SS.
proc bypass_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

proc remove_late_port_chains {target_ps} {
  set block [ord::get_db_block]
  set mean [mean_clock_arrival clk ss]
  set removed 0
  set late 0
  foreach name [port_registers $block] {
    set inst [$block findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {![llength $pin] || [get_property $pin arrival_max_rise] <= $mean + $target_ps} {
      continue
    }
    incr late
    while {[get_property $pin arrival_max_rise] > $mean + $target_ps} {
      set driver ""
      foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match clkport_* [$driver getName]]} {
        break
      }
      bypass_buffer $driver
      incr removed
    }
    utl::report [format "Late port register %s: %.1f ps after the mean at SS" [$inst getName] \
      [expr {[get_property $pin arrival_max_rise] - $mean}]]
  }
  utl::report "Late port registers: $late, clock buffers taken out: $removed"
  return $removed
}

extract_annotate $build/${stage_out}_in.spef $spef_corners
set before [eco_figures eco_before]
if {$step eq "tt"} {
  lappend before {*}[report_clock_pins eco_before 60]
}
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/${stage_out}_before.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/${stage_out}_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage_out}_electrical_before.rpt

# CELLS BEFORE
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# The margins cover the difference between this route and the new one.
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
set_repair_cells
# Repair estimates the wires of the nets that it changes from the kit's layer
# values; every other net keeps its extracted parasitics.
set_wire_parasitics_routed_clock
eco_figures eco_wire_values_set
if {$step eq "func"} {
  remove_late_port_chains 10.0
  eco_figures eco_port_chains
}
if {$step eq "tt"} {
  # Two rounds: a larger driver loads the net above it.
  for {set round 0} {$round < 2} {incr round} {
    if {![upsize_clock_drivers 54]} {
      break
    }
  }
}
repair_design
if {$step eq "func"} {
  repair_timing -setup -setup_margin 20 -repair_tns 100
  repair_timing -hold -hold_margin 10 -max_buffer_percent 2
} else {
  repair_timing -hold -hold_margin 8 -max_buffer_percent 2
}

# PLACEMENT OF NEW AND RESIZED CELLS
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } elseif {![[$inst getMaster] isBlock]} {
    lappend changed $inst
  }
}
if {![llength $changed]} {
  utl::report "ECO $step: nothing to change"
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# NETS TO ROUTE AGAIN
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net isSpecial]} {
      continue
    }
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO $step: [llength $changed] new or resized cells, [dict size $rerouted] nets to route again"
if {$step ne "tt"} {
  write_figures $reports/${stage_out}_metrics.txt [concat [list changed_cells [llength $changed]] \
    {*}[lmap {k v} $before {list before_$k $v}]]
  write_stage $stage_out
  exit
}

# GLOBAL ROUTE
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
global_route -congestion_iterations 100 -congestion_report_file $reports/${stage_out}_congestion.rpt -verbose
write_stage ${stage_out}_grt

# ROUTING
detailed_route -output_drc $reports/${stage_out}_drc.rpt -verbose 1
filler_placement $filler_cells
global_connect
check_placement -verbose
check_antennas -report_file $reports/${stage_out}_antenna.rpt
write_stage $stage_out

# The new route, timed at TT in shift mode; the final stage times func at SS and FF.
extract_annotate $build/${stage_out}.spef
set after [eco_figures eco_after]
lappend after {*}[report_clock_pins eco_after 60]
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${stage_out}_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage_out}_electrical_after.rpt
write_figures $reports/${stage_out}_metrics.txt [concat [list changed_cells [llength $changed]] \
  {*}[lmap {k v} $before {list before_$k $v}] $after]
