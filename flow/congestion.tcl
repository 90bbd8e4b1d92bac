source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings.tcl

read_db $build/5_place.odb

# CONGESTION ESTIMATE
# A global route of the placed design, only for its overflow figure. The clock
# net is still one net of every sink here, so this takes about 20 minutes at
# full size and stays out of the placement stage.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
global_route -allow_congestion -congestion_report_file $reports/5_place_congestion.rpt -verbose
