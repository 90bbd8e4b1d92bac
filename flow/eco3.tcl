source $::env(FLOW_DIR)/post_place.tcl
source $::env(FLOW_DIR)/eco_timing.tcl

# THIRD ECO, ON THE OLD GLOBAL ROUTE
# The first two ECO rounds (flow/eco.tcl, flow/eco2.tcl) end with a whole new
# global and detailed route, and in run 010 each new global route moved paths
# that repair had not touched: func setup at SS went from +19.2 to -36.3 ps and
# from +31.0 to -25.6 ps. This round keeps the global route. It repairs on the
# extracted layout (func, SS and FF), places only new and resized cells, and
# gives new guides, by incremental global route, only to the nets whose pins
# changed (a new or resized cell, a swapped pin, a removed buffer); every other
# net keeps its guides. The detailed router then routes the whole design from
# those guides.
#
# Detailed routing with the other wires left in place was tried on run 010's
# second ECO database (8 cells changed): its first pass ended with 2,704
# violations, 2,564 of them metal spacing on M1 and M2, and its second pass
# took 29 minutes to reach 2,572, so it was stopped. In the same trial the
# incremental global route left the guides of the unchanged nets as they were
# (5,677 of 5,678 sampled nets equal).
#   func   SS+FF   slew (10% margin), setup (30 ps), hold (10 ps)   12_eco2_func -> 13_eco3
set stage_in 12_eco2_func
set stage_out 13_eco3
read_db $build/$stage_in.odb
read_timing_corners
load_sdc_routed $::env(FUNC_SDC)
set block [ord::get_db_block]

proc figures {tag} {
  set figures {}
  foreach corner {ss ff} {
    set setup [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]
    utl::report [format "Timing %s at %s: worst setup %.1f ps, worst hold %.1f ps" $tag $corner $setup $hold]
    lappend figures ${tag}_setup_${corner}_ps [format %.1f $setup] ${tag}_hold_${corner}_ps [format %.1f $hold]
  }
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  utl::report [format "Timing %s: setup TNS %.1f ps" $tag $tns]
  lappend figures ${tag}_tns_ps [format %.1f $tns]
  set file $::reports/${::stage_out}_electrical_$tag.rpt
  report_check_types -max_slew -max_capacitance -violators > $file
  set in [open $file]
  set slews [regexp -all {VIOLATED} [read $in]]
  close $in
  utl::report "Slew $tag: $slews pins over their limit"
  lappend figures ${tag}_slew_violations $slews
  return $figures
}

extract_annotate $build/${stage_out}_in.spef {ss ff}
set before [figures before]
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
  > $reports/${stage_out}_before.rpt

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

# REPAIR
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental
set_repair_cells
set_wire_parasitics_routed_clock
repair_design -slew_margin 10
repair_timing -setup -setup_margin 30 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 1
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
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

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
utl::report "ECO3: [llength $changed] new, resized or reconnected cells, [dict size $rerouted] nets to route again"

# ROUTE FROM THE GUIDES
global_route -end_incremental -congestion_report_file $reports/${stage_out}_congestion.rpt
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $reports/${stage_out}_drc.rpt -verbose 1
filler_placement $filler_cells
global_connect
check_placement -verbose
check_antennas -report_file $reports/${stage_out}_antenna.rpt
write_stage $stage_out

extract_annotate $build/${stage_out}.spef {ss ff}
set after [figures after]
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
  > $reports/${stage_out}_timing.rpt
report_checks -path_delay max -scenes ss -digits 1 -format full_clock_expanded >> $reports/${stage_out}_timing.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $reports/${stage_out}_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage_out}_electrical.rpt
write_figures $reports/${stage_out}_metrics.txt \
  [concat [list changed_cells [llength $changed] rerouted_nets [dict size $rerouted]] $before $repaired $after]
