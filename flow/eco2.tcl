source $::env(FLOW_DIR)/post_place.tcl
source $::env(FLOW_DIR)/eco_timing.tcl

# SECOND ECO
# The first ECO (flow/eco.tcl) routes the whole design again, and in run 010
# the new route moved paths that repair had not touched by up to 56 ps (setup
# at SS from +19.2 to -36.3 ps). Routing only the changed nets, between
# global_route -start_incremental and -end_incremental, failed as in run 009:
# the detailed router reported 1.1 to 1.8 million violations at 30 to 60% of
# its first pass. This round therefore repairs the first ECO's route with
# margins that cover such a move (setup 40 ps, slew 10%, hold 10 ps at SS and
# FF in func mode) and routes the whole design again, as the first ECO does.
# The shift step (hold, 8 ps) is there for a route that needs it.
set step $::env(ECO_STEP)
set sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $step]
set stage_in [dict get {func 11_eco shift 12_eco2_func} $step]
set stage_out [dict get {func 12_eco2_func shift 12_eco2} $step]
read_db $build/$stage_in.odb
read_timing_corners
load_sdc_routed $sdc
set block [ord::get_db_block]

proc figures {tag} {
  set figures {}
  foreach corner {ss ff} {
    set setup [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]
    utl::report [format "Timing %s at %s: worst setup %.1f ps, worst hold %.1f ps" $tag $corner $setup $hold]
    lappend figures ${tag}_setup_${corner}_ps [format %.1f $setup] ${tag}_hold_${corner}_ps [format %.1f $hold]
  }
  set file $::reports/${::stage_out}_electrical_$tag.rpt
  report_check_types -max_slew -violators > $file
  set in [open $file]
  set slews [regexp -all {VIOLATED} [read $in]]
  close $in
  utl::report "Slew $tag: $slews pins over their limit"
  lappend figures ${tag}_slew_violations $slews
  return $figures
}

extract_annotate $build/${stage_out}_in.spef {ss ff}
set before [figures before]

# CELLS BEFORE
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
set_repair_cells
set_wire_parasitics_routed_clock
if {$step eq "func"} {
  repair_design -slew_margin 10
  repair_timing -setup -setup_margin 40 -repair_tns 100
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
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# CHANGED NETS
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
utl::report "ECO2 $step: [llength $changed] new or resized cells, [dict size $rerouted] nets to route again"

# ROUTE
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
detailed_route -output_drc $reports/${stage_out}_drc.rpt -verbose 1
filler_placement $filler_cells
global_connect
check_placement -verbose
check_antennas -report_file $reports/${stage_out}_antenna.rpt
write_stage $stage_out

extract_annotate $build/${stage_out}.spef {ss ff}
set after [figures after]
report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 > $reports/${stage_out}_timing.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $reports/${stage_out}_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage_out}_electrical.rpt
write_figures $reports/${stage_out}_metrics.txt [concat [list changed_cells [llength $changed]] $before $after]
