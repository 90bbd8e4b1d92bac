# FOURTH ECO
# The third ECO's steps once more, on its own result. In run 010 the third ECO
# moved u_solver.row[0][11] one buffer up its clock tree, and the worst path
# then started at u_solver.row[0][8], on another leaf of the same late branch,
# 14.0 ps short at SS. The script is flow/eco3.tcl with its stage names
# replaced, so that both rounds run the same steps, except that setup repair
# is left out: on the third ECO's database it stopped with RSZ-0074 (no global
# route to one of a net's pins), with buffering and without, and the earlier
# launch alone gave +11.4 ps at SS.
set file [open $::env(FLOW_DIR)/eco3.tcl]
set script [read $file]
close $file
set count [regsub {set stage_in 12_eco2_func\nset stage_out 13_eco3\n} $script \
  "set stage_in 13_eco3\nset stage_out 14_eco4\n" script]
set repairs [regsub -all {repair_timing -setup -setup_margin 30 -repair_tns 100} $script \
  {utl::report "ECO4: setup repair left out"} script]
if {$count != 1 || $repairs != 2} {
  error "flow/eco4.tcl: stage names or setup repair not found in flow/eco3.tcl"
}
eval $script
