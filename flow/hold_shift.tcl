source $::env(FLOW_DIR)/post_place.tcl

# SHIFT-MODE HOLD
# The scan links run from one flop's QN straight to its neighbour's SI and are
# timed only in shift mode, where scan_en holds every flop on its scan input
# and every clock gate open. This session reads the shift SDC alone and repairs
# hold at both corners; setup at the 10 ns shift clock is not at risk.
read_db $build/7_cts.odb
read_signoff_corners
set ::clock_tree_built 1
load_sdc $::env(SHIFT_SDC)
set_wire_parasitics_routed_clock
estimate_parasitics -placement
set before [timing_figures shift_before_repair $reports/8_hold_shift_before.rpt]

# scan_en is constant in func, so only this mode's repair sees its 16,000
# loads and gives it a buffer tree.
set_repair_cells
repair_design
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set after [timing_figures shift_after_repair $reports/8_hold_shift_after.rpt]

write_figures $reports/8_hold_shift_metrics.txt [concat [lmap {k v} $before {list before_$k $v}] $after]
write_stage 8_hold
