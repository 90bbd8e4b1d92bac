# CLOCKS
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds the test mode low, so the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_mode]

source constraints/interfaces.tcl

# RESETS
# Both resets are asserted asynchronously and released through their own
# synchronizer. The input delay only registers the port with the timer, and
# the bound of one period of its domain replaces the clocked check. The hold
# check is dropped because the synchronizer absorbs the release.
# The bound below leaves clock latency out, so the reset's input delay counts
# from the clock source and not from the registers' mean arrival.
set_input_delay -clock clk 0 [get_ports rst_n]
# The compute reset is asynchronous and only needs to settle within one clk period.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
# The reset synchronizer absorbs the release, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]

set_input_delay {*}$ring -max 4500 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
# The ring reset is asynchronous and only needs to settle within one ring_clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# The ring reset synchronizer absorbs the release, so no hold check applies.
set_false_path -hold -from [get_ports ring_rst_n]

# RING AND COMPUTE CROSSINGS
# Control bits cross on the first stage of a sync_bit. The register set, the
# clear request and the status are held stable from request to acknowledge,
# and the capturing side takes them on its synchronized request. Each path is
# bounded to one period of the capturing clock, and the hold check is dropped
# because the handshake orders the capture.
set ring_to_compute [get_cells {
  u_ring_node.u_ring_reset_sync.first_stage*
  u_ring_node.u_commit_req_sync.first_stage*
  u_ring_node.u_clear_req_sync.first_stage*
  u_ring_node.u_status_ack_sync.first_stage*
  cfg_compute[*]*
  clear_irq*
  clear_sticky*
}]
# Ring-to-compute data is held stable until acknowledged, bounded to one clk period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_compute
# The request and acknowledge handshake orders the capture, so no hold check applies.
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_compute

set compute_to_ring [get_cells {
  u_ring_node.u_compute_reset_sync.first_stage*
  u_ring_node.u_commit_ack_sync.first_stage*
  u_ring_node.u_status_req_sync.first_stage*
  u_ring_node.u_clear_ack_sync.first_stage*
  u_ring_node.status_ring[*]*
}]
# Compute-to-ring data is held stable until acknowledged, bounded to one ring_clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to $compute_to_ring
# The status handshake orders the capture, so no hold check applies.
set_false_path -hold -from [get_clocks clk] -to $compute_to_ring

# SCAN PORTS
# The delays register the ports with the timer. Until the chains are stitched
# scan_in drives nothing and scan_out is tied low, so the exceptions below are
# made only once scan_in has loads and there are paths for them to cover.
set_input_delay {*}$compute 0 [get_ports {scan_in[*]}]
set_output_delay {*}$compute 0 [get_ports {scan_out[*]}]
set scan_in_loads [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}] -filter {direction == input}]
if {[llength $scan_in_loads]} {
  # scan_in reaches only SI pins, which scan_en = 0 deselects in this mode. Chain 0
  # starts on ring_clk flops, so those paths cross from clk, and a crossing keeps a
  # bound: one period, without clock latency.
  set_max_delay 941 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  # The deselected SI paths need no hold check in this mode; shift mode times them.
  set_false_path -hold -from [get_ports {scan_in[*]}]
}
# scan_out is gated with scan_mode, which this mode holds at 0, so no path reaches
# it and it needs no exception.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
  # The lockup latch (ring_clk) drives only the SI pin of the first clk flop of its
  # chain, which scan_en = 0 deselects in this mode. The crossing keeps a bound of
  # one period, without clock latency; shift mode times the pair.
  set_max_delay 941 -ignore_clock_latency -from $lockup_latches
  # No hold check on the deselected SI path in this mode.
  set_false_path -hold -from $lockup_latches
}
