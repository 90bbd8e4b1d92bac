source $::env(FLOW_DIR)/post_place.tcl
source $::env(FLOW_DIR)/skew.tcl

# ECO ON THE ROUTED DATABASE
# Two sessions time the routed layout on its extracted wires, each with SS and
# FF loaded:
#   func   func SDC    slew (20%), setup (30 ps) and hold margins  10_route -> 11_eco_func
#   shift  shift SDC   hold (8 ps margin)                         -> 11_eco, or
#                                                                 -> 11_eco_guides to route
# Each session repairs on the placement estimate of the nets it changes, with
# the SPEF of the route read over every other net, places only new and resized
# cells, and gives new guides to the changed nets by incremental global route.
# Where either changed a cell, the shift session takes every signal wire off
# and the whole design is routed again from the guides. Where neither session
# finds a miss, nothing changes and nothing is routed.
#
# Both ways of routing less were tried in run 010. Routing only the changed
# nets with the other wires in place left 1.1 to 1.8 million violations in the
# first pass, and 2,572 after the second with 8 cells changed. A whole new
# global route moved paths that repair had not touched (+19.2 to -36.3 ps).
# Timing the changed nets without wires (EST-0027) let repair predict +20.8 ps
# where the route gave -35.3 ps.
set step $::env(ECO_STEP)
set sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $step]
set stage_in [dict get {func 10_route shift 11_eco_func} $step]
set stage_out [dict get {func 11_eco_func shift 11_eco} $step]
set route_spef $build/11_eco_route.spef
# Each session writes the nets changed so far to a file of its own, so that a
# session run again reads what the session before it wrote.
set func_changed_file $build/11_eco_func_changed_nets.txt
set changed_file [dict get [list func $func_changed_file shift $build/11_eco_changed_nets.txt] $step]
read_db $build/$stage_in.odb
read_signoff_corners
set ::clock_tree_built 1
load_sdc $sdc
set block [ord::get_db_block]

proc figures {tag} {
  set figures {}
  foreach corner {ss ff} {
    set setup [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]
    utl::report [format "Timing %s %s at %s: worst setup %.1f ps, worst hold %.1f ps" $::step $tag $corner $setup $hold]
    lappend figures ${tag}_setup_${corner}_ps [format %.1f $setup] ${tag}_hold_${corner}_ps [format %.1f $hold]
  }
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set file $::reports/${::stage_out}_electrical_$tag.rpt
  report_check_types -max_slew -max_capacitance -violators > $file
  set in [open $file]
  set electrical [regexp -all {VIOLATED} [read $in]]
  close $in
  utl::report [format "Timing %s %s: setup TNS %.1f ps, %d slew or capacitance misses" $::step $tag $tns $electrical]
  lappend figures ${tag}_tns_ps [format %.1f $tns] ${tag}_electrical_misses $electrical
  return $figures
}

proc figure {figures key} {
  dict get $figures $key
}

# EXTRACTED TIMING
# The func session extracts the route once. The shift session reads the same
# SPEF, without the nets that the func session changed.
set func_changed {}
if {$step eq "func"} {
  extract_annotate $route_spef {ss ff}
} else {
  set in [open $func_changed_file]
  set func_changed [split [string trim [read $in]] \n]
  close $in
  set spef $route_spef
  if {[llength $func_changed]} {
    exec python3 scripts/spef_drop_nets.py $route_spef $build/11_eco_shift_in.spef --net-file $func_changed_file --new-ok
    set spef $build/11_eco_shift_in.spef
  }
  set_wire_parasitics_routed_clock
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}
set before [figures before]
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
  > $reports/${stage_out}_before.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
  >> $reports/${stage_out}_before.rpt

set setup_miss [expr {$step eq "func" && min([figure $before before_setup_ss_ps], [figure $before before_setup_ff_ps]) < 0}]
set hold_miss [expr {min([figure $before before_hold_ss_ps], [figure $before before_hold_ff_ps]) < 0}]
set electrical_miss [expr {$step eq "func" && [figure $before before_electrical_misses] > 0}]
set work [expr {$setup_miss || $hold_miss || $electrical_miss}]

# CONNECTIONS BEFORE
# Each cell's master and the net on each of its pins.
set masters {}
set connections {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set masters $name [[$inst getMaster] getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr {$net eq "NULL" || $net eq "" ? "" : [$net getName]}]
  }
  dict set connections $name $pins
}

set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set clock_nets {}
if {$work} {
  remove_fillers
  global_route -start_incremental

  # REPAIR
  # Repair estimates each net it changes from placement, and every other net
  # keeps its extracted parasitics, because the estimate is made first and the
  # SPEF read over it. The clock nets that the moves change are left out of
  # the SPEF. Any change to the database between the estimate and repair stops
  # repair (EST-0104).
  set_repair_cells
  if {$step eq "func"} {
    set clock_nets [earlier_launch -5 100 40]
    set spef $route_spef
    if {[llength $clock_nets]} {
      exec python3 scripts/spef_drop_nets.py $route_spef $build/11_eco_func_in.spef {*}$clock_nets
      set spef $build/11_eco_func_in.spef
    }
    set_wire_parasitics_routed_clock
    estimate_parasitics -placement
    foreach corner {ss ff} {
      read_spef -corner $corner $spef
    }
    figures moved
    # Margins for the route from the guides, which moves every wire. In run
    # 011 it took the worst setup from +21.5 ps after repair to +1.3 ps, and
    # the slew of net9537's loads from 285.3 to 327.9 ps at FF (+15%) while
    # the next worst nets moved by under 5%: setup is repaired to 30 ps and
    # slew to 20% under the limit.
    repair_design -slew_margin 20
    repair_timing -setup -setup_margin 30 -repair_tns 100
    set skewed [useful_skew 10 60 30 eco_skew]
    if {[llength $skewed]} {
      lappend clock_nets {*}$skewed
      repair_timing -setup -setup_margin 30 -repair_tns 100
    }
    repair_timing -hold -hold_margin 10 -max_buffer_percent 1
  } else {
    repair_timing -hold -hold_margin 8 -max_buffer_percent 1
  }
}
set repaired [figures repaired]

# CHANGED CELLS
# New, resized or connected otherwise: only these move, and every net on them
# gets new guides.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set same [expr {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]}]
  if {$same} {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [expr {$net eq "NULL" || $net eq "" ? "" : [$net getName]}]
    }
    set same [expr {$pins eq [dict get $connections $name]}]
  }
  if {$same} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
set rerouted {}
foreach name $clock_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && $net ne ""} {
    dict set rerouted $name $net
  }
}
if {$work} {
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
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
  global_route -end_incremental -congestion_report_file $reports/${stage_out}_congestion.rpt
} else {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
}
utl::report "ECO $step: [llength $changed] new, resized or reconnected cells, [dict size $rerouted] nets to route again"

# Nets changed in either session, for the shift session's SPEF.
set all_changed [lsort -unique [concat $func_changed [dict keys $rerouted]]]
set out [open $changed_file w]
puts -nonewline $out [join $all_changed \n]
close $out
set metrics [concat [list changed_cells [llength $changed] rerouted_nets [dict size $rerouted]] $before $repaired]

if {$step eq "func"} {
  write_figures $reports/${stage_out}_metrics.txt $metrics
  write_stage $stage_out
  exit
}

# ROUTE FROM THE GUIDES
# The route runs in a session of its own (flow/detail_route.tcl), without the
# timer's corners and parasitics: routed in this session in run 010, the
# design peaked at 45.5 to 47.8 GB against 42.5 GB alone.
if {![llength $all_changed]} {
  utl::report "ECO: no miss in either mode, the route is kept"
  write_figures $reports/${stage_out}_metrics.txt [concat $metrics [list routed 0]]
  write_stage $stage_out
  exit
}
remove_fillers
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO: [llength $all_changed] nets changed in the two sessions, the design is routed again from its guides"
write_figures $reports/${stage_out}_metrics.txt [concat $metrics [list routed 1]]
write_stage ${stage_out}_guides
