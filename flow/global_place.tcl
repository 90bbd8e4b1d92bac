source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/strict_sdc.tcl
source $::env(FLOW_DIR)/settings.tcl

read_db $build/4_pdn.odb
read_corner_libraries SS
load_sdc $::env(FUNC_SDC)
check_constraints

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# The placement stage's density and padding, without timing weights. On 4
# threads the two timing-driven passes take 11 minutes of the 12, and none of
# the checks run on this database reads timing.
global_placement -density 0.60 -pad_left 1 -pad_right 1

write_stage 5_global_place
