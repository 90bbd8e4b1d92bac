source $::env(FLOW_DIR)/post_place.tcl

# SHIFT MODE ON THE FINAL VIEWS
# The final stage's extraction, read back with the shift constraints.
read_db $build/final.odb
read_signoff_corners
set ::clock_tree_built 1
load_sdc $::env(SHIFT_SDC)
foreach corner {ss ff} {
  read_spef -corner $corner $build/final.spef
}
set figures [timing_figures final_shift]
report_checks -path_delay min -scenes ss -group_path_count 5 -digits 1 > $reports/11_final_shift_timing.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $reports/11_final_shift_timing.rpt
write_figures $reports/11_final_shift_metrics.txt $figures
