source $::env(FLOW_DIR)/post_place.tcl

read_db $build/8_hold.odb
read_signoff_corners
set ::clock_tree_built 1
load_sdc $::env(FUNC_SDC)
set_wire_parasitics_routed_clock
set block [ord::get_db_block]

# GLOBAL ROUTE
# Signals on M2 to M7 and the clock tree on M4 to M7, where its wires were
# estimated; M8 and M9 carry the SoC grid only.
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
global_route -congestion_iterations 100 -congestion_report_file $reports/9_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
set before [timing_figures grt_before_repair $reports/9_grt_before_repair.rpt]

# REPAIR ON GLOBAL ROUTES
# What the routes' parasitics show beyond the placement estimate is repaired
# here, with the changed nets routed again incrementally.
set_repair_cells
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/9_grt_congestion_after.rpt
estimate_parasitics -global_routing
set after [timing_figures grt_after_repair $reports/9_grt_after_repair.rpt]

check_antennas -report_file $reports/9_grt_antenna.rpt
write_figures $reports/9_grt_metrics.txt [concat {*}[lmap {k v} $before {list before_$k $v}] $after]
write_stage 9_grt
