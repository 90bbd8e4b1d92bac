# CLOCKS
# Both clocks shift at 10 ns in phase, so a chain that passes from ring_clk
# flops to clk flops through a lockup latch is timed as one synchronous pair.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds the scan enable high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds the test mode high, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]

source constraints/interfaces.tcl

# RESETS
# The reset synchronizers are bypassed in this mode. Both resets are applied
# after shifting and held static while the chains shift.
# The bound below leaves clock latency out, so the reset's input delay counts
# from the clock source and not from the registers' mean arrival.
set_input_delay -clock clk 0 [get_ports rst_n]
# The tester holds rst_n static during shift, so it only needs to settle within one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n does not change during shift, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$ring -max 4500 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# SCAN PORTS
set scan_inputs [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$compute -max 2500 $scan_inputs
set_input_delay {*}$compute -min 0 $scan_inputs
set_output_delay {*}$compute -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$compute -min 0 [get_ports {scan_out[*]}]
