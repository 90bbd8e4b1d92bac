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

# EXTRACTED TIMING
set spef $build/${stage_out}_in.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
set before [figures before]
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
  > $reports/${stage_out}_before.rpt

set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

# EARLIER LAUNCH
# The launch register of a path that misses by more than 10 ps moves from its
# leaf clock net to the net above the leaf's buffer, if its own input has
# 100 ps of setup to spare and its data paths (scan paths aside, which hold
# repair serves) 40 ps of hold at FF. In run 010 the capture clock of the worst
# path came 51 ps before its launch clock, and repair of the data path alone
# reached -12.6 ps.
set starts {}
foreach path [find_timing_paths -path_delay max -slack_max -10 -group_path_count 200 -endpoint_path_count 1] {
  if {![catch {get_cells -of_objects [get_property $path startpoint]} cell] && [llength $cell]} {
    dict set starts [get_full_name $cell] 1
  }
}
set moved_nets {}
foreach register [dict keys $starts] {
  set clock_pin [get_pins -quiet $register/CLK]
  set data_pin [get_pins -quiet $register/D]
  if {![llength $clock_pin] || ![llength $data_pin] || [get_property $data_pin slack_max] < 100} {
    continue
  }
  set hold 1e9
  foreach path [find_timing_paths -path_delay min -from $clock_pin -group_path_count 50 -endpoint_path_count 1] {
    if {[get_property [get_property $path endpoint] lib_pin_name] ne "SI"} {
      set hold [expr {min($hold, [get_property $path slack])}]
    }
  }
  if {$hold < 40} {
    continue
  }
  set iterm [[sta::sta_to_db_inst [get_cells $register]] findITerm CLK]
  set leaf [$iterm getNet]
  set parent ""
  foreach load [$leaf getITerms] {
    set driver [$load getInst]
    if {[$load isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
      set parent [[$driver findITerm A] getNet]
    }
  }
  if {$parent eq "" || $parent eq "NULL"} {
    continue
  }
  $iterm disconnect
  $iterm connect $parent
  lappend moved_nets [$leaf getName] [$parent getName]
  utl::report "ECO3 earlier launch: $register from [$leaf getName] to [$parent getName]"
}

# Repair estimates each net it changes from placement, and every other net keeps
# its extracted parasitics, because the estimate is made first and the SPEF read
# over it. The clock nets changed above are left out of the SPEF. With the SPEF
# alone, the nets that repair changed went without wires (EST-0027): in the
# first try of this round repair reached +20.8 ps at SS, and the route gave
# -35.3 ps on the same path. Any change to the database between the estimate
# and repair stops repair (EST-0104).
if {[llength $moved_nets]} {
  exec python3 scripts/spef_drop_nets.py $spef $build/${stage_out}_in_kept.spef {*}[lsort -unique $moved_nets]
  set spef $build/${stage_out}_in_kept.spef
}
set_wire_parasitics_routed_clock
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
set moved [figures moved]

# REPAIR
set_repair_cells
repair_design -slew_margin 10
repair_timing -setup -setup_margin 30 -repair_tns 100

# USEFUL SKEW
# A register that repair leaves within 15 ps of its setup limit, and whose own
# paths have 60 ps to spare at SS and whose hold has 30 ps at FF, takes its
# clock about 15 ps later through a buffer of its own clock net's leaf.
set short {}
foreach path [find_timing_paths -path_delay max -slack_max 15 -group_path_count 200 -endpoint_path_count 1] {
  lappend short [get_full_name [get_property $path endpoint]]
}
set late {}
foreach name $short {
  set pin [get_pins $name]
  if {[get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set register [get_full_name [get_cells -of_objects $pin]]
  set clock_pin [get_pins -quiet $register/CLK]
  if {![llength $clock_pin]} {
    continue
  }
  set launch [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1]
  if {![llength $launch]} {
    continue
  }
  set launch_slack [get_property $launch slack]
  set hold_slack [get_property $pin slack_min]
  if {$launch_slack < 60 || $hold_slack < 30} {
    continue
  }
  set clock_net [[[sta::sta_to_db_inst [get_cells $register]] findITerm CLK] getNet]
  dict lappend late [$clock_net getName] $register/CLK
}
set skewed 0
dict for {net pins} $late {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net $net -load_pins $pins -buffer_name eco3_skew -net_name eco3_skew
  incr skewed [llength $pins]
}
utl::report "ECO3 useful skew: $skewed registers on [dict size $late] clock nets"
if {$skewed} {
  repair_timing -setup -setup_margin 30 -repair_tns 100
}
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
  [concat [list changed_cells [llength $changed] rerouted_nets [dict size $rerouted] moved_clock_pins [expr {[llength $moved_nets] / 2}]] $before $moved $repaired $after]
