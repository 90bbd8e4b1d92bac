source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/strict_sdc.tcl

read_db $build/5_place.odb
read_corner_libraries SS
load_sdc $::env(SHIFT_SDC)
set_wire_parasitics
check_constraints

# SHIFT TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 2 -digits 1 > $reports/5_place_shift.rpt
report_checks -path_delay min -group_path_count 2 -digits 1 >> $reports/5_place_shift.rpt
utl::report [format "Shift timing: worst setup %.1f ps, worst hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
