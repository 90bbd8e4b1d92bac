# DERATES
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAM views exist only at the typical corner, so their arcs carry 10% at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 15 [get_ports {res_valid res_data[*] res_last res_done_irq}]

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# PIXEL STREAMS
set pixel_inputs [get_ports {tpl_valid tpl_data[*] tpl_eol tpl_eop cur_valid cur_data[*] cur_eol cur_eop}]
set pixel_outputs [get_ports {tpl_ready cur_ready}]
set_input_delay {*}$compute -max 376 $pixel_inputs
set_input_delay {*}$compute -min 0 $pixel_inputs
set_output_delay {*}$compute -max 376 $pixel_outputs
set_output_delay {*}$compute -min 0 $pixel_outputs

# RESULT STREAM
set result_inputs [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*] res_last res_done_irq}]
set_input_delay {*}$compute -max 518 $result_inputs
set_input_delay {*}$compute -min 0 $result_inputs
set_output_delay {*}$compute -max 518 $result_outputs
set_output_delay {*}$compute -min 0 $result_outputs

# REGISTER RING
set ring_inputs [get_ports {ring_in[*]}]
set ring_outputs [get_ports {ring_out[*]}]
set_input_delay {*}$ring -max 4500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs
