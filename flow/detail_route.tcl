source $::env(FLOW_DIR)/post_place.tcl

# The routing stage routes the global route; the ECO routes its own guides.
set stage_in [expr {[info exists ::env(ROUTE_IN)] ? $::env(ROUTE_IN) : "9_grt"}]
set stage_out [expr {[info exists ::env(ROUTE_OUT)] ? $::env(ROUTE_OUT) : "10_route"}]
read_db $build/$stage_in.odb
set block [ord::get_db_block]

# DETAILED ROUTE
# On the guides, M2 to M7.
set_routing_layers -signal [join $signal_layers -] -clock M4-[lindex $signal_layers 1]
detailed_route -output_drc $reports/${stage_out}_drc.rpt -verbose 1

# FILL
# Filler cells close the rows; they carry only the supply rails. Each gap takes
# fillers of its neighbours' flavour, whose implant layers must match.
filler_placement $filler_cells
global_connect
check_placement -verbose
check_antennas -report_file $reports/${stage_out}_antenna.rpt

write_stage $stage_out
