`verilator_config

// Only the nets of the netlist are needed, as cell pins take the figures of their nets.
// A file switched off here also hides every instance below its modules, so the two
// bench tops stay on.
tracing_off -file "*/tb/emei_rpt_tb_pkg.sv"
tracing_off -file "*/tb/ring_master.sv"
tracing_off -file "*/tb/stream_source.sv"
tracing_off -file "*/tb/result_sink.sv"
tracing_off -file "*/tb/models/*"
tracing_off -file "*/cell_models.v"
