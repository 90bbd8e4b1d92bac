source $::env(FLOW_DIR)/post_place.tcl

# SHIFT-MODE HOLD
# The scan links run from one flop's QN straight to its neighbour's SI and are
# timed only in shift mode, where scan_en holds every flop on its scan input
# and every clock gate open.
read_db $build/7_cts.odb
read_signoff_corners
set ::clock_tree_built 1
load_sdc $::env(SHIFT_SDC)
set_wire_parasitics_routed_clock
estimate_parasitics -placement

# SCAN OUTPUTS
# In func the last flop of a chain is a functional flop, often without reset,
# so scan_out would show unknown data after reset. Each scan_out is ANDed with
# scan_mode ahead of its port buffer, which holds it low in func as in the RTL.
set block [ord::get_db_block]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
for {set chain 0} {$chain < 12} {incr chain} {
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_buffer [[lindex [$port_net getITerms] 0] getInst]
  set buffer_input [$port_buffer findITerm A]
  set chain_net [$buffer_input getNet]
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $scan_mode_net
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated_net
  $buffer_input disconnect
  $buffer_input connect $gated_net
  lassign [$port_buffer getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
global_connect
detailed_placement
estimate_parasitics -placement

set before [timing_figures shift_before_repair]

# SCAN ENABLE TREE
# Both modes hold scan_en constant, so repair never sees its 16,000 loads.
# The constant is lifted for one repair_design, which gives the net its tree.
set_repair_cells
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 1 [get_ports scan_en]

repair_timing -hold -hold_margin 10 -max_buffer_percent 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set after [timing_figures shift_after_repair]
report_checks -path_delay min -scenes ss -group_path_count 5 -digits 1 > $reports/8_hold_shift.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $reports/8_hold_shift.rpt

write_figures $reports/8_hold_metrics.txt [concat {*}[lmap {k v} $before {list before_$k $v}] $after]
write_stage 8_hold
