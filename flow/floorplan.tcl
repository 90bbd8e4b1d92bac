source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/strict_sdc.tcl
source $::env(FLOW_DIR)/settings.tcl

# Instance names of the macros. Each pattern captures the bank or buffer number,
# and the database escapes the brackets of generate scopes.
set window_bank_pattern {^u_bank_([0-7])\.u_ram$}
set line_buffer_pattern {^u_tpl_frontend\.g_line\\?\[([01])\\?\]\.u_line_buffer\.u_regfile$}

# NETLIST
read_physical_libraries
read_corner_libraries SS
read_verilog $build/synth.v
link_design $design
load_sdc $::env(FUNC_SDC)
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The die is 1.6:1 with the core an equal margin inside it. The core is 338
# rows high and 688 times 0.432 um wide (eight sites and nine M5 tracks).
set margin $core_margin
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set start_utilization [expr {100.0 * $instance_area / ($core_width * $core_height)}]
utl::report [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um, instances %.1f um2, start utilization %.2f%%" \
  $die_width $die_height $core_width $core_height $instance_area $start_utilization]

# MACRO PLACEMENT
# Even window banks stand west of the centre and odd banks east, upright, as
# back-to-back pairs whose pin edges face a channel. The fakeram pins are all
# on the west edge in R0, so MY turns them east.
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

set bank_width 16.72
set bank_height 84.0
set buffer_width 8.36
set buffer_height 33.6
set buffer_inset 6.0
set buffer_gap 6.0
set west_column [expr {$buffer_inset + $buffer_width + $bank_channel}]
set east_column 26.0

proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

# Positions west of the centre snap east and those east of it snap west, so a
# channel never comes out narrower than set.
proc snap_up {value pitch} {
  expr {ceil($value / $pitch - 1e-6) * $pitch}
}

proc snap_down {value pitch} {
  expr {floor($value / $pitch + 1e-6) * $pitch}
}

set bank_y [snap [expr {$core_y0 + ($core_height - $bank_height) / 2}] 2.16]
set pair_width [expr {2 * $bank_width}]
set bank_x0 [snap_up [expr {$core_x0 + $west_column}] 0.432]
set bank_x2 [snap_up [expr {$bank_x0 + $bank_width}] 0.432]
set bank_x4 [snap_up [expr {$bank_x2 + $bank_width + $bank_channel}] 0.432]
set bank_x6 [snap_up [expr {$bank_x4 + $bank_width}] 0.432]
set bank_x1 [snap_down [expr {$core_x1 - $east_column - $bank_width}] 0.432]
set bank_x3 [snap_down [expr {$bank_x1 - $bank_width}] 0.432]
set bank_x5 [snap_down [expr {$bank_x3 - $bank_channel - $bank_width}] 0.432]
set bank_x7 [snap_down [expr {$bank_x5 - $bank_width}] 0.432]
set bank_place [dict create \
  0 [list $bank_x0 R0] \
  2 [list $bank_x2 MY] \
  4 [list $bank_x4 R0] \
  6 [list $bank_x6 MY] \
  7 [list $bank_x7 R0] \
  5 [list $bank_x5 MY] \
  3 [list $bank_x3 R0] \
  1 [list $bank_x1 MY]]

set buffer_stack [expr {2 * $buffer_height + $buffer_gap}]
set buffer_y0 [snap [expr {$core_y0 + ($core_height - $buffer_stack) / 2}] 2.16]
set buffer_place [dict create \
  0 [list [snap_down [expr {$core_x0 + $buffer_inset}] 0.432] [snap [expr {$buffer_y0 + $buffer_height + $buffer_gap}] 2.16]] \
  1 [list [snap_down [expr {$core_x0 + $buffer_inset}] 0.432] $buffer_y0]]

set placed_banks {}
set placed_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $window_bank_pattern $name -> bank]} {
    lassign [dict get $bank_place $bank] x orientation
    place_macro -macro_name $name -location [list $x $bank_y] -orientation $orientation -exact
    lappend placed_banks $bank
  } elseif {[regexp $line_buffer_pattern $name -> index]} {
    lassign [dict get $buffer_place $index] x y
    place_macro -macro_name $name -location [list $x $y] -orientation MY -exact
    lappend placed_buffers $index
  } else {
    utl::error FLW 10 "Macro $name matches no placement pattern"
  }
  $inst setPlacementStatus FIRM
}
if {[lsort $placed_banks] ne {0 1 2 3 4 5 6 7} || [lsort $placed_buffers] ne {0 1}} {
  utl::error FLW 11 "Expected banks 0 to 7 and line buffers 0 and 1, found banks {$placed_banks} and buffers {$placed_buffers}"
}

# MACRO LEGALITY
# Every macro sits inside the core, on the site and row grid, and clear of
# the others.
set core_box [$block getCoreArea]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
      || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    utl::error FLW 13 "Macro $name lies outside the core"
  }
  if {([$box xMin] - [$core_box xMin]) % $site_width || ([$box yMin] - [$core_box yMin]) % $row_height} {
    utl::error FLW 14 "Macro $name is off the site and row grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 15 "Macro $name overlaps [$other getName]"
    }
  }
}

# KEEP-OUTS
# Rows stop 2 um short of every macro. The channels between pairs carry a
# partial blockage, so global placement leaves room there for the hold
# buffers of about 140 inputs on each facing pin edge.
set channel_density 40.0
set channel_boxes [list \
  [list [expr {$bank_x2 + $bank_width}] $bank_x4] \
  [list [expr {$bank_x5 + $bank_width}] $bank_x3]]
foreach box $channel_boxes {
  lassign $box x0 x1
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($x0 + $macro_halo) * $dbu)}] [expr {round($bank_y * $dbu)}] \
    [expr {round(($x1 - $macro_halo) * $dbu)}] [expr {round(($bank_y + $bank_height) * $dbu)}]]
  $blockage setMaxDensity $channel_density
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# clk enters at the middle of the south edge, under the tree's root.
# The pin is fixed before the others, since a window on the edge left it
# outside its constraint when the template group crowded the west sections.
set clk_x [snap [expr {$die_width / 2}] 0.048]
place_pin -pin_name clk -layer [lindex $pin_layers 1] -location [list $clk_x 0] -pin_size {0.024 0.096} \
  -force_to_die_boundary

proc port_names {patterns} {
  set names {}
  foreach term [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]]} {
        lappend names [$term getName]
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 12 "No port matches $patterns"
  }
  return [lsort -dictionary $names]
}

set half_height [expr {$die_height / 2}]
set ring_start [expr {$die_width * 0.6}]
set_io_pin_constraint -region left:$half_height-$die_height -group -order \
  -pin_names [port_names {tpl_*}]
set_io_pin_constraint -region left:0-$half_height -group -order \
  -pin_names [port_names {cur_*}]
set_io_pin_constraint -region right:* -group -order -pin_names [port_names {res_*}]
set_io_pin_constraint -region top:$ring_start-$die_width -pin_names [port_names {ring_*}]
set_io_pin_constraint -region bottom:* -pin_names [port_names {rst_n scan_*}]
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -corner_avoidance 4 -min_distance 0.4

write_stage 2_floorplan
